# THRESHOLD FLAVOURS
# RVT is named first, so flops, ties and port buffers are RVT. ABC may map
# logic to LVT: with RVT alone the bank's slot allocator missed the clock by
# about 120 ps at global placement. SLVT stays unused (at most 28% allowed).
set synth_flavours {R L}

# ABC DELAY TARGET
# The 1111 ps period less clock-to-output, setup and the 33 ps uncertainty,
# with about 100 ps left for wires.
set abc_delay_ps 850

# PARTITIONS SEEN FROM THE TOP
set partition_modules {mdu_bank mdu_dispatch}
