#!/usr/bin/env python3
# ============================================================================
# test_model.py : unit tests of the reference model and trace checker
# ============================================================================

import os
import subprocess
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from cacique_model import Block, operations, registers, trace  # noqa: E402
from cacique_model.monitor import Monitor, EQUAL, NOT_EQUAL, AT_LEAST, BELOW, OWED_LIMIT  # noqa: E402

CASES = os.path.join(HERE, "..", "tests", "cases")
CHECKER = os.path.join(HERE, "check_trace.py")

ADD = operations.ADD
SET = operations.SET
BOUNDED_ADD = operations.BOUNDED_ADD
READ = operations.READ


def config_word(group, mask, condition, target, emitter=0, base=0, length=1, stride=0):
    values = {"group": group, "mask": mask, "condition": condition, "emitter": emitter,
              "list_base": base, "list_length": length - 1, "target": target, "stride": stride}
    word = 0
    for name, lowest, width in registers.CONFIG_FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << lowest
    return word


def run_edges(block, first, last, transfers=None):
    results = []
    for cycle in range(first, last + 1):
        results += block.edge(cycle, **(transfers or {}).get(cycle, {}))
    return results


class Operations(unittest.TestCase):

    def test_add_wraps(self):
        self.assertEqual(operations.apply(ADD, 0xFFFF, 2), 1)

    def test_set_and_read(self):
        self.assertEqual(operations.apply(SET, 123, 0xBEEF), 0xBEEF)
        self.assertEqual(operations.apply(READ, 77, 5), 77)

    def test_bounded_add_limits(self):
        self.assertEqual(operations.apply(BOUNDED_ADD, 0, 0xFFFF), 0)
        self.assertEqual(operations.apply(BOUNDED_ADD, 65535, 1), 65535)
        self.assertEqual(operations.apply(BOUNDED_ADD, 10, 0xFFFE), 8)
        self.assertEqual(operations.apply(BOUNDED_ADD, 65534, 1), 65535)


class Banks(unittest.TestCase):

    def test_round_robin_after_reset(self):
        block = Block()
        requests = [(port, 3, ADD, 1, port) for port in (5, 2, 7)]
        block.edge(1, requests=requests)
        for cycle in (2, 3, 4):
            block.edge(cycle)
        order = [entry[1] for entry in block.executed]
        self.assertEqual(order, [2, 5, 7])

    def test_waiting_head_wins_next(self):
        block = Block()
        block.edge(1, requests=[(0, 16, ADD, 1, 0), (1, 32, ADD, 1, 0)])
        block.edge(2, requests=[(0, 48, ADD, 1, 1)])
        block.edge(3)
        block.edge(4)
        granted = [(entry[0], entry[1]) for entry in block.executed]
        self.assertEqual(granted, [(2, 0), (3, 1), (4, 0)])

    def test_serialized_responses(self):
        block = Block()
        block.edge(1, requests=[(0, 9, ADD, 1, 1), (6, 9, SET, 40, 2)])
        block.edge(2, requests=[(0, 9, BOUNDED_ADD, 0xFFF6, 3)])
        results = run_edges(block, 3, 8, {
            6: {"responses": [(0, 1, 0)]},
            7: {"responses": [(6, 2, 1)]},
            8: {"responses": [(0, 3, 40)]},
        })
        self.assertTrue(all(passed for passed, _ in results), results)
        self.assertEqual(block.objects[9], 30)

    def test_early_response_fails(self):
        block = Block()
        block.edge(1, requests=[(0, 9, ADD, 1, 1)])
        results = run_edges(block, 2, 5, {5: {"responses": [(0, 1, 0)]}})
        self.assertFalse(results[0][0])

    def test_credit_limit(self):
        block = Block()
        for cycle in range(1, 10):
            results = block.edge(cycle, requests=[(3, 0, READ, 0, cycle)])
        self.assertFalse(results[0][0])


class Monitors(unittest.TestCase):

    def test_unsigned_compare(self):
        monitor = Monitor()
        monitor.condition = AT_LEAST
        monitor.target = 0
        self.assertTrue(monitor.meets(65529, final=True))

    def test_wrap_window_when_rearming(self):
        monitor = Monitor()
        monitor.condition = AT_LEAST
        monitor.target = 0
        monitor.stride = 8
        monitor.rearm = True
        self.assertFalse(monitor.meets(65529, final=True))
        self.assertTrue(monitor.meets(3, final=True))
        monitor.condition = BELOW
        monitor.stride = 0xFFF8
        self.assertTrue(monitor.meets(65529, final=True))
        self.assertTrue(monitor.meets(65529, final=False) is False)

    def test_zero_mask_never_fires(self):
        monitor = Monitor()
        monitor.armed = True
        self.assertFalse(monitor.edge([(0, 0)], 0, final=False))

    def test_fire_clears_armed_in_base(self):
        monitor = Monitor()
        monitor.mask = 0x81
        monitor.armed = True
        self.assertFalse(monitor.edge([(0, 0)], 0, final=False))
        self.assertTrue(monitor.edge([(7, 0)], 0, final=False))
        self.assertFalse(monitor.armed)
        self.assertEqual(monitor.owed, 1)

    def test_owed_saturates(self):
        monitor = Monitor()
        monitor.mask = 1
        monitor.stride = 1
        monitor.rearm = True
        monitor.armed = True
        for value in range(OWED_LIMIT + 1):
            self.assertTrue(monitor.edge([(0, value)], 0, final=True))
        self.assertEqual(monitor.owed, OWED_LIMIT)
        self.assertTrue(monitor.overrun)

    def test_fire_and_take_at_one_edge(self):
        monitor = Monitor()
        monitor.mask = 1
        monitor.rearm = True
        monitor.armed = True
        monitor.owed = OWED_LIMIT
        monitor.edge([(0, 0)], 1, final=True)
        self.assertEqual(monitor.owed, OWED_LIMIT)
        self.assertFalse(monitor.overrun)

    def test_rearm_advances_target(self):
        block = Block("final")
        block.ring(True, 0x100, config_word(1, 0x04, EQUAL, 4, stride=4), registers.OK)
        block.ring(True, 0x101, 0b11, registers.OK)
        block.edge(1, requests=[(0, 10, SET, 4, 0)])
        run_edges(block, 2, 6)
        self.assertEqual(block.fires, [(6, 0)])
        self.assertEqual(block.monitors[0].target, 8)
        self.assertTrue(block.monitors[0].armed)
        self.assertEqual(block.monitors[0].passes, 0)

        # the re-read of object 10, taken at edge 7 and granted at edge 8,
        # judges it against the new target at edge 12
        run_edges(block, 7, 12)
        reads = [entry for entry in block.executed if entry[1] is None]
        self.assertEqual([(entry[0], entry[2]) for entry in reads], [(8, 10)])
        self.assertEqual(len(block.fires), 1)

    def test_owed_lists_with_payload_stalled(self):
        block = Block("final")
        block.ring(True, 0x1000, 77, registers.OK)
        block.ring(True, 0x100, config_word(0, 0x02, EQUAL, 1, stride=1), registers.OK)
        block.ring(True, 0x101, 0b11, registers.OK)
        for port in range(8):
            block.edge(port + 1, requests=[(port, 1, ADD, 1, port)])
        payloads = {cycle: {"payloads": [(0, 0, 77)]} for cycle in range(40, 48)}
        results = run_edges(block, 9, 47, payloads)
        self.assertTrue(all(passed for passed, _ in results), results)
        self.assertEqual(len(block.fires), 8)
        self.assertEqual(block.monitors[0].target, 9)
        self.assertEqual(block.monitors[0].owed, 0)


def rearming_block(condition, target, stride, mask=0x04, group=1, number=0, monitors=32):
    block = Block("final", monitors)
    address = 0x100 + 4 * number
    block.ring(True, address, config_word(group, mask, condition, target, stride=stride), registers.OK)
    block.ring(True, address + 1, 0b11, registers.OK)
    return block


class Rearm(unittest.TestCase):

    def test_condition_rule(self):
        cases = [(EQUAL, 0, False), (EQUAL, 1, True), (EQUAL, 0xFFFF, True), (NOT_EQUAL, 3, False),
                 (AT_LEAST, 0, False), (AT_LEAST, 1, True), (AT_LEAST, 0x7FFF, True),
                 (AT_LEAST, 0x8000, False), (AT_LEAST, 0xFFFF, False), (BELOW, 0, False),
                 (BELOW, 5, False), (BELOW, 0x8000, False), (BELOW, 0x8001, True), (BELOW, 0xFFFF, True)]
        for condition, stride, takes in cases:
            monitor = Monitor()
            monitor.condition = condition
            monitor.stride = stride
            monitor.rearm = True
            self.assertEqual(monitor.rearm_on(final=True), takes, (condition, stride))
            self.assertFalse(monitor.rearm_on(final=False))

    def test_rule_disarms_as_in_base(self):
        block = rearming_block(NOT_EQUAL, 100, 3)
        block.edge(1, requests=[(0, 10, SET, 7, 0)])
        run_edges(block, 2, 30)
        monitor = block.monitors[0]
        self.assertEqual(block.fires, [(6, 0)])
        self.assertFalse(monitor.armed)
        self.assertEqual(monitor.target, 100)
        self.assertFalse(any(block.pending))
        self.assertEqual([entry for entry in block.executed if entry[1] is None], [])

    def test_object_ahead_passes_through_reread(self):
        block = rearming_block(AT_LEAST, 4, 4)
        block.edge(1, requests=[(0, 10, ADD, 8, 0)])
        run_edges(block, 2, 30)
        self.assertEqual(block.fires, [(6, 0), (12, 0)])
        self.assertEqual(block.monitors[0].target, 12)

    def test_k_strides_give_k_fires(self):
        block = rearming_block(AT_LEAST, 10, 3)
        block.edge(1, requests=[(0, 10, SET, 25, 0)])
        run_edges(block, 2, 60)
        self.assertEqual(block.fires, [(6 + 6 * step, 0) for step in range(6)])
        self.assertEqual(block.monitors[0].target, 28)

    def test_objects_read_in_order_one_per_edge(self):
        block = rearming_block(AT_LEAST, 1, 1, mask=0x85, group=2)
        block.edge(1, requests=[(0, 16, SET, 1, 0), (1, 18, SET, 1, 1), (2, 23, SET, 1, 2)])
        run_edges(block, 2, 20)
        reads = [(entry[0], entry[2]) for entry in block.executed if entry[1] is None]
        self.assertEqual(reads, [(8, 16), (9, 18), (10, 23)])

    def test_ninth_requester_after_port_7(self):
        block = rearming_block(EQUAL, 10, 4, mask=0x01, group=0)
        block.edge(1, requests=[(3, 0, SET, 10, 0)])
        run_edges(block, 2, 6)
        block.edge(7, requests=[(port, 0, ADD, 1, port) for port in range(8)])
        run_edges(block, 8, 20)
        order = [entry[1] for entry in block.executed if entry[0] >= 8 and entry[0] <= 16]
        self.assertEqual(order, [4, 5, 6, 7, None, 0, 1, 2, 3])

    def test_reread_slot_becomes_last(self):
        block = rearming_block(EQUAL, 10, 4, mask=0x01, group=0)
        block.edge(1, requests=[(5, 0, SET, 10, 0)])
        run_edges(block, 2, 9)
        self.assertEqual(block.last_grant[0], 8)
        block.edge(10, requests=[(port, 16 * port, READ, 0, port) for port in (3, 6)])
        block.edge(11)
        self.assertEqual(block.executed[-1][1], 3)

    def test_runs_served_round_robin(self):
        block = Block("final", 4)
        for number, group, mask in ((0, 1, 0x01), (2, 3, 0x02)):
            address = 0x100 + 4 * number
            block.ring(True, address, config_word(group, mask, AT_LEAST, 1, stride=1), registers.OK)
            block.ring(True, address + 1, 0b11, registers.OK)
        block.last_served = 0
        block.edge(1, requests=[(0, 8, SET, 1, 0), (1, 25, SET, 1, 1)])
        run_edges(block, 2, 20)
        reads = [entry[2] for entry in block.executed if entry[1] is None]
        self.assertEqual(reads, [25, 8])

    def test_pending_bit_and_disarm(self):
        block = rearming_block(AT_LEAST, 1, 1)
        block.pending[5] = True
        block.run = None
        block.free_at = 100
        block.edge(1, requests=[(0, 10, SET, 9, 0)])
        run_edges(block, 2, 6)
        self.assertTrue(block.register_read(0x102)[1] >> 15 & 1)
        self.assertEqual(block.register_write(0x101, 0), registers.OK)
        self.assertFalse(block.register_read(0x102)[1] >> 15 & 1)
        run_edges(block, 7, 140)
        reads = [entry[2] for entry in block.executed if entry[1] is None]
        self.assertNotIn(10, reads)
        self.assertEqual(block.register_read(0x102)[1] >> 15 & 1, 0)

    def test_zero_mask_run_ends_at_once(self):
        block = Block("final", 4)
        block.pending[1] = True
        block.edge(1)
        self.assertIsNone(block.run)
        self.assertEqual(block.free_at, 2)
        self.assertTrue(block.idle())

    def test_other_monitor_not_judged_by_reread(self):
        block = rearming_block(AT_LEAST, 1, 1, mask=0x42, group=0)
        block.ring(True, 0x104, config_word(0, 0x02, EQUAL, 5), registers.OK)
        block.edge(1, requests=[(0, 1, SET, 5, 0)])
        run_edges(block, 2, 10)
        block.ring(True, 0x105, 1, registers.OK)
        block.edge(11, requests=[(1, 6, SET, 1, 1)])
        run_edges(block, 12, 30)
        self.assertEqual(block.fires, [(16, 0)])
        self.assertEqual(block.monitors[1].passes, 0)
        self.assertEqual(block.monitors[0].passes, 0x02)

    def test_next_run_after_last_value(self):
        block = Block("final", 4)
        block.ring(True, 0x100, config_word(0, 0x01, AT_LEAST, 20, stride=1), registers.OK)
        block.ring(True, 0x104, config_word(1, 0x03, EQUAL, 7, stride=14), registers.OK)
        block.ring(True, 0x101, 0b11, registers.OK)
        block.ring(True, 0x105, 0b11, registers.OK)
        block.edge(1, requests=[(0, 0, SET, 21, 0), (1, 8, SET, 7, 0), (2, 9, SET, 7, 0)])
        block.edge(2, requests=[(2, 9, SET, 21, 1)])
        run_edges(block, 3, 40)
        reads = [(entry[0], entry[2]) for entry in block.executed if entry[1] is None]
        self.assertEqual(reads, [(8, 0), (13, 8), (14, 9), (19, 0)])
        self.assertEqual(block.fires, [(6, 0), (6, 1), (12, 0)])
        self.assertEqual(block.monitors[1].passes & 0x03, 0x02)
        self.assertEqual(block.monitors[0].target, 22)

    def test_fire_drops_values_of_the_run(self):
        block = rearming_block(AT_LEAST, 10, 1, mask=0x03, group=0)
        block.edge(1, requests=[(1, 1, SET, 10, 0)])
        block.edge(2, requests=[(0, 0, SET, 13, 0)])
        block.edge(3, requests=[(1, 1, SET, 11, 1)])
        run_edges(block, 4, 40)
        self.assertEqual(block.fires, [(7, 0), (13, 0)])
        self.assertEqual(block.monitors[0].target, 12)
        self.assertEqual(block.monitors[0].passes & 0x03, 0x01)
        reads = [entry[0] for entry in block.executed if entry[1] is None]
        self.assertEqual(reads, [9, 10, 15, 16])

    def test_k_strides_with_drops(self):
        block = rearming_block(AT_LEAST, 10, 1, mask=0xFF, group=0)
        streams = {cycle: {"requests": [(port, port, SET, 1000, cycle % 64) for port in range(1, 8)]}
                   for cycle in range(1, 80)}
        streams[4]["requests"].append((0, 0, SET, 14, 0))
        run_edges(block, 1, 120, streams)
        self.assertEqual(len(block.fires), 5)
        self.assertEqual(block.monitors[0].target, 15)
        self.assertIsNone(block.run)

    def test_control_write_drops_run(self):
        block = rearming_block(AT_LEAST, 10, 1, mask=0xFF, group=0)
        block.edge(1, requests=[(port, port, SET, 11, 0) for port in range(8)])
        run_edges(block, 2, 12)
        self.assertEqual(block.register_write(0x101, 0b11), registers.OK)
        self.assertEqual(block.register_read(0x102)[1] >> 15 & 1, 0)
        run_edges(block, 13, 40)
        self.assertEqual(block.fires, [(6, 0)])
        self.assertEqual(block.monitors[0].passes, 0)
        self.assertEqual(block.monitors[0].known, 0xFE)
        reads = [entry[0] for entry in block.executed if entry[1] is None]
        self.assertEqual(reads, [8, 9, 10, 11, 12])
        self.assertIsNone(block.run)
        self.assertFalse(any(block.pending) or block.rereads)

    def test_loose_timing_accepts_an_early_response(self):
        block = Block("final")
        block.loose = True
        block.edge(1, requests=[(0, 9, ADD, 1, 1)])
        results = run_edges(block, 2, 5, {5: {"responses": [(0, 1, 0)]}})
        self.assertTrue(results[0][0], results)

    def test_trace_fields(self):
        line = trace.parse("TRACE RING cycle=50 write=1 addr=257 data=0 status=1 opened=30 early=1", 1)
        self.assertEqual((line.cycle, line.opened, line.early), (50, 30, 1))
        line = trace.parse("TRACE RING cycle=50 write=1 addr=257 data=0 status=1 opened=30 applied=41", 1)
        self.assertEqual(line.applied, 41)
        line = trace.parse("TRACE TIMING cycle=7 loose=1", 2)
        self.assertEqual(line.loose, 1)
        with self.assertRaises(trace.TraceError):
            trace.parse("TRACE TIMING loose=2", 3)

    def test_early_write_taken_at_window(self):
        text = "\n".join([
            "TRACE RING cycle=10 write=1 addr=256 data=%d status=1 opened=8" % config_word(0, 0x01, AT_LEAST, 1,
                                                                                            stride=1),
            "TRACE RING cycle=20 write=1 addr=257 data=3 status=1 opened=18",
            "TRACE REQ cycle=30 port=0 index=0 op=1 operand=3 tag=0",
            "TRACE RSP cycle=35 port=0 tag=0 prior=0",
            "TRACE RING cycle=60 write=1 addr=257 data=0 status=1 opened=36 early=1",
            "TRACE RING cycle=90 write=0 addr=258 data=%d status=1 opened=70" % (1 << 8 | 1 << 13),
            "TRACE END", ""])
        result = subprocess.run([sys.executable, CHECKER, "--revision", "final", "-"], input=text,
                                capture_output=True, text=True, check=False)
        self.assertIn("FAIL line 6", result.stdout)


class Emitters(unittest.TestCase):

    def setUp(self):
        self.block = Block()
        for entry in range(256):
            self.block.ring(True, 0x1000 + entry, entry, registers.OK)
        word = config_word(0, 0x02, EQUAL, 1, base=250, length=16)
        self.block.ring(True, 0x100, word, registers.OK)
        self.block.ring(True, 0x101, 1, registers.OK)
        self.block.edge(1, requests=[(0, 1, SET, 1, 0)])

    def test_list_wraps_at_256(self):
        payloads = {cycle: {"payloads": [(0, 0, (250 + cycle - 9) % 256)]} for cycle in range(9, 25)}
        results = run_edges(self.block, 2, 24, payloads)
        self.assertTrue(all(passed for passed, _ in results), results)
        self.assertTrue(self.block.idle())

    def test_buffer_holds_three(self):
        run_edges(self.block, 2, 30)
        emitter = self.block.emitters[0]
        self.assertEqual(len(emitter.buffer), 3)
        self.assertIsNone(emitter.in_flight)
        self.assertTrue(self.block.busy(0))
        status = self.block.ring(True, 0x100, 0, registers.OK)
        self.assertEqual(len(status), 1)

    def test_order_between_monitors(self):
        block = Block()
        for entry in range(4):
            block.ring(True, 0x1000 + entry, 100 + entry, registers.OK)
        block.ring(True, 0x104, config_word(0, 0x04, EQUAL, 1, base=2, length=2), registers.OK)
        block.ring(True, 0x108, config_word(0, 0x04, EQUAL, 1, base=0, length=2), registers.OK)
        block.ring(True, 0x105, 1, registers.OK)
        block.ring(True, 0x109, 1, registers.OK)
        block.edge(1, requests=[(0, 2, SET, 1, 0)])
        expected = [102, 103, 100, 101]
        payloads = {9 + n: {"payloads": [(0, 0, value)]} for n, value in enumerate(expected)}
        results = run_edges(block, 2, 12, payloads)
        self.assertTrue(all(passed for passed, _ in results), results)


class Registers(unittest.TestCase):

    def test_block_id(self):
        block = Block("final", 24)
        status, value, _ = block.register_read(0)
        self.assertEqual(status, registers.OK)
        self.assertEqual(value, 0x43534E43 << 32 | 1 << 8 | 24)

    def test_address_map(self):
        block = Block(monitor_count=24)
        self.assertEqual(block.register_read(0x103)[0], registers.NO_REGISTER)
        self.assertEqual(block.register_read(0x100 + 4 * 24)[0], registers.NO_REGISTER)
        self.assertEqual(block.register_read(0x100 + 4 * 23)[0], registers.OK)
        self.assertEqual(block.register_read(0x1200)[0], registers.NO_REGISTER)
        self.assertEqual(block.register_write(0x102, 0), registers.REFUSED)
        self.assertEqual(block.register_write(0x000, 0), registers.REFUSED)

    def test_config_refused_while_armed(self):
        block = Block()
        self.assertEqual(block.register_write(0x101, 1), registers.OK)
        self.assertEqual(block.register_write(0x100, 5), registers.REFUSED)
        self.assertEqual(block.register_write(0x101, 0), registers.OK)
        self.assertEqual(block.register_write(0x100, 5), registers.OK)

    def test_stride_reads_zero_in_base(self):
        block = Block()
        block.register_write(0x100, config_word(0, 0, EQUAL, 0, stride=9))
        self.assertEqual(block.register_read(0x100)[1] >> 48, 0)

    def test_core_reset_keeps_payload(self):
        block = Block()
        block.register_write(0x1105, 42)
        block.register_write(0x101, 1)
        block.reset_core()
        self.assertEqual(block.register_read(0x1105)[1], 42)
        self.assertEqual(block.register_read(0x101)[1], 0)

    def test_dropped_write_settled_by_read(self):
        block = Block()
        block.ring(True, 0x1001, 5, registers.OK)
        block.ring(True, 0x1001, 6, registers.NOT_ANSWERED)
        self.assertEqual(block.ring(False, 0x1001, 6, registers.OK), [])
        self.assertEqual(block.ring(False, 0x1001, 6, registers.OK), [])
        self.assertNotEqual(block.ring(False, 0x1001, 5, registers.OK), [])


class Checker(unittest.TestCase):

    def run_checker(self, name):
        return subprocess.run([sys.executable, CHECKER, os.path.join(CASES, name)],
                              capture_output=True, text=True, check=False)

    def test_good_trace(self):
        result = self.run_checker("trace_monitor_fire.txt")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("15 passed, 0 failed"), result.stdout)

    def test_bad_trace(self):
        result = self.run_checker("trace_monitor_fire_bad.txt")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("expected tag 9 prior 5", result.stdout)

    def test_unparsed_line(self):
        result = subprocess.run([sys.executable, CHECKER, "-"], input="TRACE REQ cycle=1 port=9\nTRACE END\n",
                                capture_output=True, text=True, check=False)
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsed TRACE line", result.stdout)

    def test_empty_trace(self):
        result = subprocess.run([sys.executable, CHECKER, "-"], input="no trace here\n",
                                capture_output=True, text=True, check=False)
        self.assertEqual(result.returncode, 1)


if __name__ == "__main__":
    unittest.main(verbosity=1)
