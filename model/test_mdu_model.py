import random
import sys
import unittest

from model.mdu_model import (
    AGING_ADDRESS, CONTROL_ADDRESS, MESSAGE_CREDITS, ROUTER_CREDITS, SLOTS,
    MduModel, ProtocolError, make_config_header, make_config_write, make_header,
)


def payload_of(arguments, length):
    return [(arguments << 32 | index) * 0x1_0000_0001 for index in range(length)]


def send_message(model, priority, length, arguments, handler=1, source=0):
    model.send_flit(make_header(source, handler, priority, length, arguments))
    for flit in payload_of(arguments, length):
        model.send_flit(flit)


def configure(model, writes):
    model.send_flit(make_config_header(len(writes)))
    for address, data in writes:
        model.send_flit(make_config_write(address, data))


def pop_all(test, model, core, context, arguments, length):
    expected = payload_of(arguments, length)
    for index in range(length):
        flit = model.pop(core, context)
        test.assertIsNotNone(flit, f"flit {index} of message {arguments}")
        test.assertEqual(flit.data, expected[index])
        test.assertEqual(flit.last, index == length - 1)
    test.assertIsNone(model.pop(core, context))


# SLOT ACCOUNTING

class SlotAccounting(unittest.TestCase):
    def test_random_traffic(self):
        generator = random.Random(11)
        model = MduModel()
        messages = [(generator.randrange(4), generator.randrange(16)) for _ in range(2000)]
        flits = []
        for number, (priority, length) in enumerate(messages):
            flits.append(make_header(number % 64, 7, priority, length, number))
            flits.extend(payload_of(number, length))

        sent = 0
        progress = {}
        arrivals = [[] for _ in range(4)]
        for _ in range(200000):
            idle = not model.ingress and not any(model.queues) and not any(context.busy for context in model.contexts)
            if sent == len(flits) and idle:
                break
            choice = generator.random()
            if choice < 0.45 and sent < len(flits) and model.router_credits:
                model.send_flit(flits[sent])
                sent += 1
            elif choice < 0.6:
                launch = model.step()
                if launch is not None:
                    arrivals[launch.bank].append(launch.arguments)
                    progress[(launch.core, launch.context)] = [launch.arguments, launch.length, 0]
            else:
                core = generator.randrange(4)
                context = generator.randrange(4)
                if not model.context_busy(core, context):
                    continue
                action = generator.random()
                if action < 0.3 and model.read_ready(core):
                    model.request_read(core, context)
                elif action < 0.8:
                    arguments, length, count = progress[(core, context)]
                    flit = model.pop(core, context)
                    if flit is not None:
                        self.assertEqual(flit.data, payload_of(arguments, length)[count])
                        self.assertEqual(flit.last, count == length - 1)
                        progress[(core, context)][2] += 1
                else:
                    model.release(core, context)
            if generator.random() < 0.02:
                model.check()
        else:
            self.fail("traffic did not drain")

        model.check()
        for priority in range(4):
            expected = [number for number, message in enumerate(messages) if message[0] == priority]
            self.assertEqual(arrivals[priority], expected)
        for number, bank in enumerate(model.banks):
            self.assertEqual(model.free_slots(number), SLOTS)
            self.assertEqual(model.slot_credits[number], SLOTS)
            self.assertEqual(model.message_credits[number], MESSAGE_CREDITS)
            self.assertEqual(bank.taken_count, bank.freed_count)
        self.assertEqual(model.router_credits, ROUTER_CREDITS)
        self.assertEqual(model.reads_in_flight, [0] * 4)


# INGRESS

class Ingress(unittest.TestCase):
    def test_head_of_line(self):
        model = MduModel()
        for number in range(16):
            send_message(model, 1, 0, number)
        self.assertEqual(model.message_credits[1], 0)

        send_message(model, 1, 0, 16)
        for number in range(7):
            send_message(model, 2, 0, 100 + number)
        self.assertEqual(model.queue_length(1), 16)
        self.assertEqual(model.queue_length(2), 0)
        self.assertEqual(model.router_credits, 0)
        with self.assertRaises(ProtocolError):
            model.send_flit(make_header(0, 1, 3, 0))

        self.assertEqual(model.step().arguments, 0)
        self.assertEqual(model.queue_length(1), 16)
        self.assertEqual(model.queue_length(2), 7)
        self.assertEqual(model.router_credits, ROUTER_CREDITS)
        model.check()

    def test_queue_order(self):
        generator = random.Random(3)
        model = MduModel()
        order = [[] for _ in range(4)]
        for number in range(40):
            priority = generator.randrange(4)
            order[priority].append(number)
            send_message(model, priority, generator.randrange(3), number)
            launch = model.step()
            if launch is not None:
                model.release(launch.core, launch.context)
        while (launch := model.step()) is not None:
            model.release(launch.core, launch.context)

        launched = [[] for _ in range(4)]
        for launch in model.launches:
            launched[launch.bank].append(launch.arguments)
        self.assertEqual(launched, order)


# ARBITRATION

class Arbitration(unittest.TestCase):
    def test_aging(self):
        model = MduModel()
        for number in range(12):
            send_message(model, 0, 0, number)
        send_message(model, 3, 0, 100)
        banks = [model.step().bank for _ in range(10)]
        self.assertEqual(banks, [0] * 8 + [3, 0])

    def test_aging_limit_and_tie(self):
        model = MduModel()
        configure(model, [(AGING_ADDRESS, 0x302)])
        self.assertEqual(model.age_limit, 2)
        for number in range(8):
            send_message(model, 0, 0, number)
        send_message(model, 3, 0, 100)
        send_message(model, 2, 0, 200)
        arguments = [model.step().arguments for _ in range(5)]
        self.assertEqual(arguments, [0, 1, 200, 100, 2])

    def test_no_aging_without_context(self):
        model = MduModel()
        configure(model, [(CONTROL_ADDRESS, 1)])
        for number in range(4):
            send_message(model, 0, 0, number)
        self.assertEqual([model.step().context for _ in range(4)], [0, 1, 2, 3])
        for number in range(4, 8):
            send_message(model, 0, 0, number)
        send_message(model, 3, 0, 100)
        for _ in range(20):
            self.assertIsNone(model.step())
        for local in range(4):
            model.release(0, local)
        self.assertEqual([model.step().arguments for _ in range(3)], [4, 5, 6])

    def test_oldest_aged_head_wins(self):
        # Priorities 0 and 1 stay busy; the priority 3 head ages with them
        # and is launched after at most age_limit + 3 launches of others.
        for limit in (1, 2, 3, 4, 8):
            for busy in ((0, 1), (0, 1, 2)):
                model = MduModel()
                configure(model, [(AGING_ADDRESS, limit)])
                for number in range(12):
                    for priority in busy:
                        send_message(model, priority, 0, 1000 * priority + number)
                send_message(model, 3, 0, 3000)
                banks = []
                for _ in range(16):
                    launch = model.step()
                    banks.append(launch.bank)
                    model.release(launch.core, launch.context)
                with self.subTest(limit=limit, busy=busy):
                    self.assertIn(3, banks)
                    self.assertLessEqual(banks.index(3), limit + 3)

    def test_oldest_aged_head_order(self):
        model = MduModel()
        configure(model, [(AGING_ADDRESS, 1)])
        for number in range(4):
            send_message(model, 0, 0, number)
            send_message(model, 1, 0, 100 + number)
        send_message(model, 3, 0, 300)
        banks = [model.step().bank for _ in range(4)]
        self.assertEqual(banks, [0, 1, 3, 0])

    def test_plain_priority_at_age_limit_zero(self):
        model = MduModel()
        configure(model, [(AGING_ADDRESS, 0)])
        for number in range(6):
            send_message(model, 0, 0, number)
        send_message(model, 3, 0, 300)
        banks = [model.step().bank for _ in range(7)]
        self.assertEqual(banks, [0] * 6 + [3])


# CONTEXT PICK

class ContextPick(unittest.TestCase):
    def test_round_robin(self):
        model = MduModel()
        for number in range(16):
            send_message(model, 0, 0, number)
        picks = [(launch.core, launch.context) for launch in model.run()]
        self.assertEqual(picks, [(core, local) for local in range(4) for core in range(4)])

        model.release(0, 2)
        model.release(0, 0)
        model.release(3, 1)
        send_message(model, 0, 0, 16)
        send_message(model, 0, 0, 17)
        send_message(model, 0, 0, 18)
        picks = [(launch.core, launch.context) for launch in model.run()]
        self.assertEqual(picks, [(0, 0), (3, 1), (0, 2)])

    def test_core_enable_zero_ignored(self):
        model = MduModel()
        configure(model, [(CONTROL_ADDRESS, 0x5)])
        configure(model, [(CONTROL_ADDRESS, 0)])
        self.assertEqual(model.core_enable, 0x5)
        configure(model, [(CONTROL_ADDRESS, 0xFF0)])
        self.assertEqual(model.core_enable, 0x5)

    def test_core_enable_zero_keeps_launching(self):
        model = MduModel()
        configure(model, [(CONTROL_ADDRESS, 0)])
        for number in range(17):
            send_message(model, 0, 0, number)
            if len(model.launches) < 16:
                model.step()
        configure(model, [(CONTROL_ADDRESS, 0xF)])
        model.run()
        self.assertEqual(sorted(launch.arguments for launch in model.launches), list(range(16)))
        self.assertEqual(model.core_enable, 0xF)

    def test_core_enable(self):
        model = MduModel()
        configure(model, [(CONTROL_ADDRESS, 0xFF5)])
        self.assertEqual(model.core_enable, 0x5)
        for number in range(10):
            send_message(model, 1, 0, number)
        picks = [(launch.core, launch.context) for launch in model.run()]
        self.assertEqual(picks, [(0, 0), (2, 0), (0, 1), (2, 1), (0, 2), (2, 2), (0, 3), (2, 3)])
        self.assertEqual(model.queue_length(1), 2)


# CONFIGURATION

class Configuration(unittest.TestCase):
    def test_handler_write_seen_by_later_message(self):
        model = MduModel()
        configure(model, [(5, 0x1000), (CONTROL_ADDRESS, 0xF)])
        send_message(model, 2, 1, 1, handler=5)
        configure(model, [(5, 0x2000)])
        send_message(model, 2, 1, 2, handler=5)
        send_message(model, 2, 1, 3, handler=6)
        entries = [launch.entry for launch in model.run()]
        self.assertEqual(entries[1:], [0x2000, None])
        self.assertIn(entries[0], (0x1000, 0x2000))

    def test_spare_and_unused_addresses(self):
        model = MduModel()
        configure(model, [(0x204, 1), (0x207, 2), (0x202, 0), (0x3FF, 0), (0xFFF, 0)])
        self.assertEqual((model.core_enable, model.age_limit), (0xF, 8))
        self.assertEqual(model.handler_table, [None] * 512)
        self.assertEqual(model.message_credits, [MESSAGE_CREDITS] * 4)
        self.assertEqual(model.slot_credits, [SLOTS] * 4)

    def test_reset_keeps_table(self):
        model = MduModel()
        configure(model, [(9, 0x99), (CONTROL_ADDRESS, 1), (AGING_ADDRESS, 3)])
        model.reset()
        self.assertEqual((model.core_enable, model.age_limit), (0xF, 8))
        send_message(model, 0, 0, 1, handler=9)
        self.assertEqual(model.step().entry, 0x99)


# DROPS

class Drops(unittest.TestCase):
    def test_free_context(self):
        model = MduModel()
        self.assertFalse(model.request_read(2, 1))
        self.assertFalse(model.release(2, 1))
        self.assertIsNone(model.pop(2, 1))
        self.assertEqual(model.reads_in_flight, [0] * 4)

    def test_second_read_and_second_release(self):
        model = MduModel()
        send_message(model, 0, 6, 1)
        launch = model.step()
        core = launch.core
        self.assertTrue(model.request_read(core, 0))
        self.assertFalse(model.request_read(core, 0))
        self.assertEqual(model.reads_in_flight[core], 1)
        pop_all(self, model, core, 0, 1, 6)
        self.assertFalse(model.request_read(core, 0))
        self.assertEqual(model.reads_in_flight[core], 0)
        self.assertTrue(model.release(core, 0))
        self.assertFalse(model.release(core, 0))
        self.assertEqual(model.free_slots(0), SLOTS)
        model.check()

    def test_commands_during_pending_release(self):
        model = MduModel()
        model.send_flit(make_header(0, 1, 1, 5, 1))
        model.step()
        self.assertTrue(model.release(0, 0))
        self.assertFalse(model.release(0, 0))
        self.assertFalse(model.request_read(0, 0))
        self.assertTrue(model.context_busy(0, 0))

        for flit in payload_of(1, 5)[:4]:
            model.send_flit(flit)
        self.assertTrue(model.context_busy(0, 0))
        self.assertEqual(model.free_slots(1), SLOTS - 1)
        model.send_flit(payload_of(1, 5)[4])
        self.assertFalse(model.context_busy(0, 0))
        self.assertEqual(model.free_slots(1), SLOTS)
        model.check()

    def test_third_read_refused(self):
        model = MduModel()
        configure(model, [(CONTROL_ADDRESS, 1)])
        for number in range(3):
            send_message(model, 0, 4, number)
        model.run()
        model.request_read(0, 0)
        model.request_read(0, 1)
        self.assertFalse(model.read_ready(0))
        with self.assertRaises(ProtocolError):
            model.request_read(0, 2)

    def test_empty_message(self):
        model = MduModel()
        send_message(model, 3, 0, 1)
        launch = model.step()
        self.assertEqual(model.free_slots(3), SLOTS - 1)
        self.assertFalse(model.request_read(launch.core, launch.context))
        self.assertEqual(model.reads_in_flight[launch.core], 0)
        self.assertIsNone(model.pop(launch.core, launch.context))
        self.assertTrue(model.release(launch.core, launch.context))
        self.assertEqual(model.free_slots(3), SLOTS)

    def test_empty_message_release_without_read(self):
        model = MduModel()
        send_message(model, 3, 0, 1)
        launch = model.step()
        self.assertTrue(model.release(launch.core, launch.context))
        self.assertFalse(model.context_busy(launch.core, launch.context))
        self.assertEqual(model.free_slots(3), SLOTS)
        model.check()


# CANCEL

class Cancel(unittest.TestCase):
    def prepare(self):
        model = MduModel(read_depth=4)
        configure(model, [(CONTROL_ADDRESS, 1)])
        send_message(model, 0, 15, 1)
        send_message(model, 0, 5, 2)
        send_message(model, 2, 3, 3)
        model.run()
        return model

    def expected_held(self, popped):
        if popped == 15:
            return 1
        fetched = min(15, popped + 4)
        return 1 + sum(1 for index in range(1, 8) if min(15, 2 * index + 2) > fetched)

    def test_release_during_read(self):
        for popped in (0, 1, 2, 3, 4, 5, 8, 10, 11, 14, 15):
            with self.subTest(popped=popped):
                model = self.prepare()
                model.request_read(0, 0)
                model.request_read(0, 1)
                for index in range(popped):
                    self.assertEqual(model.pop(0, 0).data, payload_of(1, 15)[index])

                held = model.held_slots(0, 0)
                self.assertEqual(len(held), self.expected_held(popped))
                other = model.held_slots(0, 1)
                free = set(model.banks[0].free)

                model.release(0, 0)
                self.assertFalse(model.context_busy(0, 0))
                freed = set(model.banks[0].free) - free
                self.assertEqual(freed, held | (other - model.held_slots(0, 1)))

                model.request_read(0, 2)
                pop_all(self, model, 0, 1, 2, 5)
                pop_all(self, model, 0, 2, 3, 3)
                model.release(0, 1)
                model.release(0, 2)
                self.assertEqual([model.free_slots(bank) for bank in range(4)], [SLOTS] * 4)
                self.assertEqual(model.reads_in_flight[0], 0)
                model.check()

    def test_release_of_waiting_read(self):
        model = self.prepare()
        model.request_read(0, 0)
        model.request_read(0, 1)
        self.assertEqual(len(model.held_slots(0, 1)), 3)
        model.release(0, 1)
        self.assertEqual(model.free_slots(0), SLOTS - 7)
        pop_all(self, model, 0, 0, 1, 15)
        model.release(0, 0)
        self.assertEqual(model.free_slots(0), SLOTS)
        model.check()

    def test_release_while_written(self):
        model = MduModel(read_depth=4)
        payload = payload_of(1, 15)
        model.send_flit(make_header(0, 1, 0, 15, 1))
        for flit in payload[:5]:
            model.send_flit(flit)
        model.step()
        model.request_read(0, 0)
        for index in range(3):
            self.assertEqual(model.pop(0, 0).data, payload[index])
        self.assertEqual(len(model.held_slots(0, 0)), 7)

        model.release(0, 0)
        self.assertEqual(model.free_slots(0), SLOTS - 6)
        for flit in payload[5:14]:
            model.send_flit(flit)
        self.assertTrue(model.context_busy(0, 0))
        model.send_flit(payload[14])
        self.assertFalse(model.context_busy(0, 0))
        self.assertEqual(model.free_slots(0), SLOTS)
        model.check()


# RELEASE STORM

class ReleaseStorm(unittest.TestCase):
    def test_sixteen_releases(self):
        model = MduModel()
        for number in range(16):
            send_message(model, 0, 15, number)
            model.step()
        for number in range(16, 32):
            send_message(model, 0, 15, number)
        self.assertEqual((model.free_slots(0), model.slot_credits[0], model.message_credits[0]), (0, 0, 0))
        model.send_flit(make_header(0, 1, 0, 1, 32))
        model.send_flit(payload_of(32, 1)[0])
        model.send_flit(make_header(0, 1, 3, 0, 33))
        self.assertEqual(model.queue_length(3), 0)

        # unread, waiting, all fetched and retired, one state per local context
        owner = {(launch.core, launch.context): launch.arguments for launch in model.launches}
        for core in range(4):
            model.request_read(core, 3)
            pop_all(self, model, core, 3, owner[(core, 3)], 15)
            model.request_read(core, 2)
            for _ in range(12):
                model.pop(core, 2)
            model.request_read(core, 1)
            self.assertIsNone(model.pop(core, 1))

        for core in range(4):
            for local in range(4):
                self.assertTrue(model.release(core, local))
                model.check()
        self.assertFalse(any(context.busy for context in model.contexts))
        self.assertEqual(model.free_slots(0), SLOTS // 2)
        self.assertEqual(model.queue_length(3), 0)

        # Message 33 reaches bank 3 after the first launch and is passed over eight times.
        launches = model.run()
        self.assertEqual([launch.arguments for launch in launches], list(range(16, 25)) + [33] + list(range(25, 31)))
        self.assertEqual([(launch.core, launch.context) for launch in launches[:4]], [(0, 0), (1, 0), (2, 0), (3, 0)])
        self.assertEqual(model.queue_length(0), 2)
        self.assertEqual(model.queue_length(3), 0)
        self.assertEqual(model.free_slots(0), SLOTS // 2 - 1)
        self.assertEqual(model.router_credits, ROUTER_CREDITS)
        model.check()


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(stream=sys.stdout, verbosity=1).run(suite)

    # Failed subtests count once, against their own test.
    failures = result.failures + result.errors
    failed = len({getattr(test, "test_case", test).id() for test, _ in failures}) + len(result.unexpectedSuccesses)
    print(f"model: {result.testsRun - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
