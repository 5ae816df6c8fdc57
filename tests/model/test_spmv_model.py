"""Checks of the reference model against the specification's worked cases."""

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import spmv_model  # noqa: E402
from spmv_fp import fadd, fmul  # noqa: E402
from spmv_model import Beat, evaluate_case  # noqa: E402
from spmv_stream import group_beats, window_beats, x_load_beats  # noqa: E402

ONE = 0x3F80


def x_entries(seed=0):
    return [0x3F800000 + ((i * 2654435761 + seed) & 0x7FFFFF) for i in range(2048)]


def banded_rows(count, length, first_row=0):
    """Rows whose lane i always reads bank i, so no slot has a conflict."""
    rows = []
    for r in range(count):
        lane = r % 8
        rows.append((first_row + r, [(ONE + s, 8 * (s + r // 8) + lane) for s in range(length)]))
    return rows


def slot_issue_cycles(timing):
    """ISS cycles of every slot beat, in stream order."""
    cycles = {}
    order = []
    for cycle, decoded, _ in timing.issue_trace:
        if id(decoded) not in cycles:
            cycles[id(decoded)] = []
            order.append(id(decoded))
        cycles[id(decoded)].append(cycle)
    return [cycles[key] for key in order]


class WorkedExample(unittest.TestCase):
    """One window of 32 rows of length 8 without conflicts."""

    @classmethod
    def setUpClass(cls):
        cls.entries = x_entries()
        cls.rows = banded_rows(32, 8)
        cls.case = evaluate_case(x_load_beats(cls.entries), window_beats(cls.rows, 32), [32])
        cls.timing = cls.case.timing

    def test_load_and_turn(self):
        self.assertEqual(self.timing.x_handshakes, list(range(256)))
        self.assertIn((257, "matrix", 0), self.timing.events)

    def test_matrix_beats(self):
        cycles = [cycle for cycle, _ in self.timing.matrix_handshakes]
        self.assertEqual(cycles, list(range(257, 293)))

    def test_decoder_and_issue(self):
        headers = [cycle for cycle, decoded in self.timing.decode_pops if decoded.kind == "header"]
        self.assertEqual(headers, [258, 259, 260, 261])
        slots = [cycle + 1 for cycle, decoded in self.timing.decode_pops if decoded.kind == "slot"]
        self.assertEqual(slots, list(range(263, 295)))
        self.assertEqual(slot_issue_cycles(self.timing), [[cycle] for cycle in range(264, 296)])

    def test_writer(self):
        # slot 7 of chunk 0 is slot beat 28, in ISS in cycle 292, so its sums pop from 301
        self.assertEqual(self.timing.issue_trace[28][0], 292)
        pops = self.timing.writer_pops
        self.assertEqual([cycle for cycle, _ in pops], list(range(301, 333)))
        self.assertEqual([lane for _, lane in pops], list(range(8)) * 4)
        self.assertIn((334, "full", 0), self.timing.events)
        self.assertIn((335, "drain", 0), self.timing.events)
        self.assertEqual(self.timing.result_cycles, list(range(337, 369)))

    def test_count_and_results(self):
        self.assertEqual(self.case.stalls, 0)
        self.assertEqual(self.case.credit_holds, 0)
        self.assertEqual(self.case.nonzeros, 256)
        # 32 pops from 301, FULL two cycles after the last, 32 reads, results two cycles later
        self.assertEqual(self.case.cycles, 369)

        beats = self.case.windows[0].result_beats()
        self.assertEqual(len(beats), 32)
        for row, nonzeros in self.rows:
            total = 0
            for value, offset in nonzeros:
                total = fadd(total, fmul(value, self.entries[offset]))
            self.assertEqual(beats[row], ([total], False, row == 31))


def conflict_case(offsets, length=8):
    """Rows of the worked example with slot 0 of chunk 0 taking the given lane offsets."""
    rows = banded_rows(32, length)
    for lane, offset in enumerate(offsets):
        row, nonzeros = rows[lane]
        rows[lane] = (row, [(nonzeros[0][0], offset)] + nonzeros[1:])
    return evaluate_case(x_load_beats(x_entries()), window_beats(rows, 32), [32])


class BankConflicts(unittest.TestCase):

    def test_three_way_same_bank(self):
        case = conflict_case([8, 16, 24, 3, 4, 5, 6, 7])
        first = case.timing.issue_trace[0:3]
        self.assertEqual([cycle for cycle, _, _ in first], [264, 265, 266])
        self.assertEqual([served for _, _, served in first], [0b11111001, 0b010, 0b100])
        self.assertEqual(case.stalls, 2)
        self.assertEqual(case.timing.stalls, 2)
        self.assertEqual(case.cycles, 369 + 2)

    def test_specification_example(self):
        case = conflict_case([8, 16, 8, 3, 4, 5, 6, 7])
        served = [mask for _, _, mask in case.timing.issue_trace[0:2]]
        self.assertEqual(served, [0b11111101, 0b010])
        self.assertEqual(case.stalls, 1)

    def test_shared_words_do_not_stall(self):
        case = conflict_case([40] * 8)
        self.assertEqual(case.timing.issue_trace[0][2], 0xFF)
        self.assertEqual(case.stalls, 0)
        self.assertEqual(case.cycles, 369)

    def test_eight_words_one_bank(self):
        case = conflict_case([8 * (i + 1) for i in range(8)])
        self.assertEqual(case.stalls, 7)
        self.assertEqual([mask for _, _, mask in case.timing.issue_trace[0:8]], [1 << i for i in range(8)])


class Credits(unittest.TestCase):

    @staticmethod
    def full_window(length, depth):
        rows = banded_rows(256, length)
        return evaluate_case(x_load_beats(x_entries()), window_beats(rows, 256), [256], depth=depth)

    def assert_issue_in_one_cycle(self, case):
        for cycles in slot_issue_cycles(case.timing):
            self.assertEqual(len(cycles), 1)

    def test_short_rows_hold_in_decoder(self):
        case = self.full_window(1, spmv_model.DEPTH)
        self.assertGreater(case.credit_holds, 0)
        self.assertEqual(case.stalls, 0)
        self.assert_issue_in_one_cycle(case)

    def test_length_eight_depth_six_no_hold(self):
        case = self.full_window(8, 6)
        self.assertEqual(case.credit_holds, 0)
        self.assertEqual(case.peak, 8.0)

    def test_length_eight_depth_four_holds(self):
        case = self.full_window(8, 4)
        self.assertGreater(case.credit_holds, 0)
        self.assertLess(case.peak, 8.0)
        self.assert_issue_in_one_cycle(case)


class Framing(unittest.TestCase):

    def setUp(self):
        self.entries = x_entries()

    def test_early_tlast_on_slot(self):
        rows = banded_rows(32, 2)
        beats = group_beats(rows)
        # cut the last slot beat, chunk 3 slot 1: rows 24 to 31 never see their last slot
        short = beats[:-2] + [Beat(beats[-2].data, True)]
        case = evaluate_case(x_load_beats(self.entries), short, [32])
        written = [len(case.windows[0].writes[row]) for row in range(32)]
        self.assertEqual(written, [1] * 24 + [0] * 8)
        self.assertEqual(case.errors, spmv_model.ERROR_FORMAT)

    def test_late_tlast_drops_beats(self):
        rows = banded_rows(32, 2)
        beats = group_beats(rows)
        extra = Beat(beats[4].data, True)
        long = beats[:-1] + [Beat(beats[-1].data, False), extra]
        good = evaluate_case(x_load_beats(self.entries), beats, [32])
        case = evaluate_case(x_load_beats(self.entries), long, [32])
        self.assertEqual(case.windows[0].result_beats(), good.windows[0].result_beats())
        self.assertEqual(case.errors, spmv_model.ERROR_FORMAT)
        # the dropped beat passes DEC while the last slot is in ISS, so MATRIX ends as before
        ends = [cycle for cycle, name, _ in case.timing.events if name == "matrix end"]
        good_ends = [cycle for cycle, name, _ in good.timing.events if name == "matrix end"]
        self.assertEqual(len(case.timing.matrix_handshakes), len(good.timing.matrix_handshakes) + 1)
        self.assertEqual(case.timing.decode_pops[-1][1].kind, "dropped")
        self.assertEqual(ends, good_ends)
        self.assertEqual(case.cycles, good.cycles)

    def test_empty_second_group_ends_matrix(self):
        rows = banded_rows(8, 3)
        case = evaluate_case(x_load_beats(self.entries), window_beats(rows, 40), [40])
        self.assertEqual(case.errors, 0)
        self.assertEqual(len(case.windows[0].result_beats()), 40)
        self.assertIn("matrix end", [name for _, name, _ in case.timing.events])

    def test_short_x_load_keeps_old_words(self):
        second = [entry ^ 0x00400000 for entry in self.entries]
        rows = [(0, [(ONE, 2047)])]
        x_beats = x_load_beats(self.entries) + x_load_beats(second, 255)
        case = evaluate_case(x_beats, window_beats(rows, 1) * 2, [1, 1])
        self.assertEqual(case.windows[1].result_beats()[0][0], [fmul(ONE, self.entries[2047])])
        self.assertEqual(case.errors, spmv_model.ERROR_X_FORMAT)

    def test_long_x_load_drops_beats(self):
        rows = [(0, [(ONE, 5)])]
        x_beats = x_load_beats(self.entries, 257)
        case = evaluate_case(x_beats, window_beats(rows, 1), [1])
        self.assertEqual(case.windows[0].result_beats()[0][0], [fmul(ONE, self.entries[5])])
        self.assertEqual(case.errors, spmv_model.ERROR_X_FORMAT)
        self.assertEqual(case.timing.x_handshakes, list(range(257)))


class OffsetRange(unittest.TestCase):

    def test_active_lanes_only(self):
        entries = x_entries()
        rows = [(0, [(ONE, 2048 * 3 + 9)])]
        idle = lambda chunk, slot, lane: 0xFFFF << 16
        case = evaluate_case(x_load_beats(entries), window_beats(rows, 1, filler=idle), [1])
        self.assertEqual(case.errors, spmv_model.ERROR_OFFSET_RANGE)
        self.assertEqual(case.windows[0].result_beats()[0][0], [fmul(ONE, entries[9])])

        rows = [(0, [(ONE, 9)])]
        case = evaluate_case(x_load_beats(entries), window_beats(rows, 1, filler=idle), [1])
        self.assertEqual(case.errors, 0)
        self.assertEqual(case.stalls, 0)


class BufferWait(unittest.TestCase):

    def test_third_window_waits_for_first_buffer(self):
        # one-beat x loads leave WAIT early, so window 2 must wait for buffer 0 to drain
        rows = [(5, [(ONE, 3)])]
        x_beats = [Beat(x_load_beats(x_entries())[0].data, True)] * 3
        case = evaluate_case(x_beats, window_beats(rows, 256) * 3, [256] * 3)
        events = case.timing.events
        drain_start = [cycle for cycle, name, window in events if name == "drain" and window == 0][0]
        self.assertIn((drain_start + 257, "matrix", 2), events)
        self.assertEqual(case.errors, spmv_model.ERROR_X_FORMAT)
        self.assertEqual(len(case.timing.result_cycles), 768)


class Duplicates(unittest.TestCase):

    def test_candidates_and_flag(self):
        rows = banded_rows(32, 1)
        rows[1] = (0, rows[1][1])
        case = evaluate_case(x_load_beats(x_entries()), window_beats(rows, 32), [32])
        candidates, duplicate, _ = case.windows[0].result_beats()[0]
        self.assertTrue(duplicate)
        self.assertEqual(len(candidates), 2)
        self.assertEqual(case.windows[0].result_beats()[1], ([0], False, False))
        self.assertEqual(case.errors, spmv_model.ERROR_DUPLICATE)


if __name__ == "__main__":
    unittest.main()
