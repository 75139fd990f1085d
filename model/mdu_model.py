from collections import deque
from dataclasses import dataclass

# SIZES
BANKS = 4
CORES = 4
CONTEXTS_PER_CORE = 4
CONTEXTS = CORES * CONTEXTS_PER_CORE
SLOTS = 256
MESSAGE_CREDITS = 16
ROUTER_CREDITS = 8
READS_PER_CORE = 2
RELEASES_PER_BANK = 16
HANDLERS = 512
AGE_MAX = 255

# CONFIGURATION SPACE
CONFIG_HANDLER = 511
CONTROL_ADDRESS = 0x200
AGING_ADDRESS = 0x201
CORE_ENABLE_RESET = 0xF
AGE_LIMIT_RESET = 8

MASK64 = (1 << 64) - 1


class ProtocolError(Exception):
    pass


# FLIT FORMAT

def make_header(source, handler, priority, length, arguments=0):
    fields = ((source, 64), (handler, HANDLERS), (priority, BANKS), (length, 16), (arguments, 1 << 64))
    for value, limit in fields:
        if not 0 <= value < limit:
            raise ValueError(f"header field {value} out of range")
    return source | handler << 6 | priority << 15 | length << 17 | arguments << 64


def make_config_header(length):
    return make_header(0, CONFIG_HANDLER, 0, length)


def make_config_write(address, data):
    if not 0 <= address < 1 << 12 or not 0 <= data < 1 << 64:
        raise ValueError("configuration write out of range")
    return address | data << 64


def decode_header(flit):
    source = flit & 0x3F
    handler = flit >> 6 & 0x1FF
    priority = flit >> 15 & 0x3
    length = flit >> 17 & 0xF
    arguments = flit >> 64 & MASK64
    return source, handler, priority, length, arguments


def slot_count(length):
    return max(1, (length + 1) // 2)


# RECORDS

@dataclass(frozen=True)
class Launch:
    core: int
    context: int
    entry: int | None  # None until the handler entry has been written
    arguments: int
    bank: int
    slot: int
    length: int
    source: int

    @property
    def pointer(self):
        return self.bank << 8 | self.slot


@dataclass(frozen=True)
class ReadFlit:
    data: int
    last: bool


class Message:
    def __init__(self, handler, length, source, arguments, slots, q):
        self.handler = handler
        self.length = length
        self.source = source
        self.arguments = arguments
        self.slots = slots
        self.q = q
        self.written = 0

    @property
    def first_slot(self):
        return self.slots[0]

    def slot_written(self, slot):
        index = self.slots.index(slot)
        return self.written >= min(self.length, 2 * index + 2)


class ReadRecord:
    def __init__(self, context, message):
        self.context = context
        self.message = message
        self.fetched = 0
        self.slot = message.first_slot  # slot of the last flit fetched
        self.next_slot = None


class Context:
    def __init__(self):
        self.busy = False
        self.releasing = False
        self.requested = False
        self.started = False
        self.message = None
        self.bank = None


# BANK

class Bank:
    def __init__(self, model, number):
        self.model = model
        self.number = number
        self.free = set(range(SLOTS))
        self.owner = [None] * SLOTS
        self.link = [None] * SLOTS
        self.payload = ([None] * SLOTS, [None] * SLOTS)
        self.q = 0
        self.writer = None
        self.records = [[] for _ in range(CORES)]
        self.buffers = [deque() for _ in range(CORES)]
        self.releases = deque()
        self.taken_count = [0] * SLOTS
        self.freed_count = [0] * SLOTS

    # WRITE STAGE

    def accept_header(self, handler, length, source, arguments):
        slots = [self._take() for _ in range(slot_count(length))]
        for slot, next_slot in zip(slots, slots[1:] + [None]):
            self.link[slot] = next_slot
        message = Message(handler, length, source, arguments, slots, self.q)
        self.q ^= 1
        for slot in slots:
            self.owner[slot] = message
        if length:
            self.writer = message
        return message

    def write_payload(self, data):
        message = self.writer
        index = message.written
        slot = message.slots[index // 2]
        assert self.owner[slot] is message, f"bank {self.number} writes slot {slot} it does not own"
        self.payload[(index + message.q) % 2][slot] = data
        message.written += 1
        if message.written == message.length:
            self.writer = None
        self._walk()
        for core in range(CORES):
            self._fetch(core)

    def _take(self):
        assert self.free, f"bank {self.number} allocator empty when a slot is taken"
        slot = min(self.free)
        self.free.remove(slot)
        self.taken_count[slot] += 1
        return slot

    def _free(self, slot, message):
        assert self.owner[slot] is message, f"bank {self.number} frees slot {slot} twice or for another message"
        self.owner[slot] = None
        self.free.add(slot)
        self.freed_count[slot] += 1
        self.model.slot_credits[self.number] += 1

    # READ ENGINES

    def start_read(self, context, message):
        core = context // CONTEXTS_PER_CORE
        self.records[core].append(ReadRecord(context, message))
        assert len(self.records[core]) <= READS_PER_CORE
        self._fetch(core)

    def _fetch(self, core):
        buffer = self.buffers[core]
        for record in self.records[core]:
            message = record.message
            while record.fetched < message.length:
                index = record.fetched
                if index >= message.written or len(buffer) >= self.model.read_depth:
                    return
                if index and index % 2 == 0:
                    record.slot = record.next_slot
                assert self.owner[record.slot] is message, f"bank {self.number} reads slot {record.slot} after its release"

                # Take the next pointer while the slot is held, because a freed slot can go to the next header at once.
                if index % 2 == 0:
                    record.next_slot = self.link[record.slot]
                last = index == message.length - 1
                buffer.append((record, self.payload[(index + message.q) % 2][record.slot], last))
                record.fetched += 1

                # Slots after the first go back as soon as their last flit is fetched.
                if index >= 2 and (index % 2 or last):
                    self._free(record.slot, message)

    def pop(self, core, context):
        buffer = self.buffers[core]
        if not buffer or buffer[0][0].context != context:
            return None
        record, data, last = buffer.popleft()
        if last:
            self.records[core].remove(record)
            self.model._retire(core)
        self._fetch(core)
        return ReadFlit(data, last)

    # RELEASE

    def release(self, context, message, started):
        core = context // CONTEXTS_PER_CORE
        record = next((item for item in self.records[core] if item.context == context), None)
        first = [message.first_slot]
        if record is None:
            slots = first if started else self._unread(message)
        else:
            self._cancel(core, record)
            if record.fetched == 0:
                slots = self._unread(message)
            elif record.fetched < message.length:
                slots = first + self._remaining(record)
            else:
                slots = first
        self.releases.append((context, message, deque(slots)))
        assert len(self.releases) <= RELEASES_PER_BANK
        self._walk()
        self._fetch(core)

    def _cancel(self, core, record):
        self.records[core].remove(record)
        kept = [entry for entry in self.buffers[core] if entry[0] is not record]
        self.buffers[core] = deque(kept)
        self.model._retire(core)

    def _unread(self, message):
        if message.length <= 2:
            return [message.first_slot]
        return self._chain(message.first_slot, len(message.slots))

    def _remaining(self, record):
        # The record's slot is still held only when it is half fetched and is not the first slot.
        count = len(record.message.slots) - max(1, record.fetched // 2)
        if count == 0:
            return []
        if record.fetched % 2 and record.fetched > 1:
            start = record.slot
        else:
            start = record.next_slot
        return self._chain(start, count)

    def _chain(self, slot, count):
        slots = []
        for _ in range(count):
            slots.append(slot)
            slot = self.link[slot]
        return slots

    def _walk(self):
        while self.releases:
            context, message, slots = self.releases[0]
            while slots and message.slot_written(slots[0]):
                self._free(slots.popleft(), message)
            if slots:
                return
            self.releases.popleft()
            self.model._release_done(context)


# MDU

class MduModel:
    def __init__(self, read_depth=4):
        self.read_depth = read_depth
        self.handler_table = [None] * HANDLERS
        self.reset()

    def reset(self):
        self.core_enable = CORE_ENABLE_RESET
        self.age_limit = AGE_LIMIT_RESET
        self.banks = [Bank(self, number) for number in range(BANKS)]
        self.launches = []

        # top
        self.ingress = deque()
        self.router_credits = ROUTER_CREDITS
        self.message_credits = [MESSAGE_CREDITS] * BANKS
        self.slot_credits = [SLOTS] * BANKS
        self.packet_remaining = 0
        self.packet_bank = None
        self.context_bank = [None] * CONTEXTS

        # dispatch
        self.queues = [deque() for _ in range(BANKS)]
        self.ages = [0] * BANKS
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.last_core = CORES - 1
        self.reads_in_flight = [0] * CORES

    # ROUTER LINK

    def send_flit(self, flit):
        if not 0 <= flit < 1 << 128:
            raise ValueError("flit wider than 128 bits")
        if self.router_credits == 0:
            raise ProtocolError("flit sent without a router credit")
        self.router_credits -= 1
        self.ingress.append(flit)
        self._drain()

    def _drain(self):
        while self.ingress:
            flit = self.ingress[0]
            if self.packet_remaining == 0:
                if not self._accept_header(flit):
                    return
            elif self.packet_bank is None:
                self._configure(flit & 0xFFF, flit >> 64)
                self.packet_remaining -= 1
            else:
                self.banks[self.packet_bank].write_payload(flit)
                self.packet_remaining -= 1
            self.ingress.popleft()
            self.router_credits += 1

    def _accept_header(self, flit):
        source, handler, priority, length, arguments = decode_header(flit)
        if handler == CONFIG_HANDLER:
            self.packet_bank = None
            self.packet_remaining = length
            return True

        # head of line until both credits are there
        if self.message_credits[priority] == 0 or self.slot_credits[priority] < slot_count(length):
            return False
        self.message_credits[priority] -= 1
        self.slot_credits[priority] -= slot_count(length)
        message = self.banks[priority].accept_header(handler, length, source, arguments)
        self.queues[priority].append(message)
        self.packet_bank = priority
        self.packet_remaining = length
        return True

    def _configure(self, address, data):
        # Spare addresses 0x204 to 0x207 fall through with the rest and change nothing.
        if address < HANDLERS:
            self.handler_table[address] = data
        elif address == CONTROL_ADDRESS:
            # A write that would disable every core is ignored.
            if data & 0xF:
                self.core_enable = data & 0xF
        elif address == AGING_ADDRESS:
            self.age_limit = data & 0xFF

    # ARBITRATION AND LAUNCH

    def step(self):
        core = self._pick_core()
        heads = [bank for bank in range(BANKS) if self.queues[bank]]
        if core is None or not heads:
            return None

        # The oldest aged head wins, the more urgent between equal ages; with
        # age_limit 0 or no aged head, the most urgent head wins.
        aged = [bank for bank in heads if self.ages[bank] >= self.age_limit]
        if aged and self.age_limit:
            winner = max(aged, key=lambda bank: (self.ages[bank], -bank))
        else:
            winner = min(heads)
        for bank in heads:
            if bank != winner:
                self.ages[bank] = min(AGE_MAX, self.ages[bank] + 1)
        self.ages[winner] = 0
        message = self.queues[winner].popleft()
        self.message_credits[winner] += 1

        local = next(index for index in range(CONTEXTS_PER_CORE) if not self.contexts[core * CONTEXTS_PER_CORE + index].busy)
        number = core * CONTEXTS_PER_CORE + local
        context = self.contexts[number]
        context.busy = True
        context.message = message
        context.bank = winner
        self.context_bank[number] = winner
        self.last_core = core

        launch = Launch(core, local, self.handler_table[message.handler], message.arguments,
                        winner, message.first_slot, message.length, message.source)
        self.launches.append(launch)
        self._drain()
        return launch

    def run(self):
        launches = []
        while (launch := self.step()) is not None:
            launches.append(launch)
        return launches

    def _pick_core(self):
        for offset in range(1, CORES + 1):
            core = (self.last_core + offset) % CORES
            if self.core_enable >> core & 1 and self._free_context(core):
                return core
        return None

    def _free_context(self, core):
        return any(not self.contexts[core * CONTEXTS_PER_CORE + local].busy for local in range(CONTEXTS_PER_CORE))

    # CORE PORTS

    def request_read(self, core, context):
        number = self._context_number(core, context)
        if self.reads_in_flight[core] >= READS_PER_CORE:
            raise ProtocolError(f"core {core} reads with two reads in flight")
        record = self.contexts[number]
        if not record.busy or record.releasing or record.requested:
            return False
        record.requested = True
        if record.message.length == 0:
            return False
        record.started = True
        self.reads_in_flight[core] += 1
        self.banks[record.bank].start_read(number, record.message)
        self._drain()
        return True

    def pop(self, core, context):
        number = self._context_number(core, context)
        bank = self.context_bank[number]
        if bank is None:
            return None
        flit = self.banks[bank].pop(core, number)
        self._drain()
        return flit

    def release(self, core, context):
        number = self._context_number(core, context)
        record = self.contexts[number]
        if not record.busy or record.releasing:
            return False
        record.releasing = True
        self.banks[record.bank].release(number, record.message, record.started)
        self._drain()
        return True

    def _context_number(self, core, context):
        if not (0 <= core < CORES and 0 <= context < CONTEXTS_PER_CORE):
            raise ValueError(f"no context {context} on core {core}")
        return core * CONTEXTS_PER_CORE + context

    def _retire(self, core):
        self.reads_in_flight[core] -= 1
        assert self.reads_in_flight[core] >= 0

    def _release_done(self, number):
        self.contexts[number] = Context()

    # OBSERVERS

    def read_ready(self, core):
        return self.reads_in_flight[core] < READS_PER_CORE

    def context_busy(self, core, context):
        return self.contexts[self._context_number(core, context)].busy

    def free_slots(self, bank):
        return len(self.banks[bank].free)

    def queue_length(self, bank):
        return len(self.queues[bank])

    def held_slots(self, core, context):
        record = self.contexts[self._context_number(core, context)]
        if not record.busy:
            return set()
        owner = self.banks[record.bank].owner
        return {slot for slot in record.message.slots if owner[slot] is record.message}

    def check(self):
        assert self.router_credits + len(self.ingress) == ROUTER_CREDITS
        for number, bank in enumerate(self.banks):
            assert self.slot_credits[number] == len(bank.free)
            assert self.message_credits[number] + len(self.queues[number]) == MESSAGE_CREDITS
            assert all((bank.owner[slot] is None) == (slot in bank.free) for slot in range(SLOTS))
            assert all(bank.taken_count[slot] - bank.freed_count[slot] == (slot not in bank.free) for slot in range(SLOTS))
            assert len(bank.releases) <= RELEASES_PER_BANK
        for core in range(CORES):
            records = sum(len(bank.records[core]) for bank in self.banks)
            assert records == self.reads_in_flight[core] <= READS_PER_CORE
