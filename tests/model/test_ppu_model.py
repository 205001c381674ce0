import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import ppu_model  # noqa: E402
from ppu_model import (  # noqa: E402
    CHIPLETS, ERROR_AXI, ERROR_CONFIG, ERROR_FREEZE_TIMEOUT, ERROR_HOME_TIMEOUT,
    OP_FREEZE, OP_FREEZE_ACK, OP_HOME, OP_HOME_ACK, OP_LOOKUP, OP_RSP_HOME,
    OP_RSP_OUTSIDE, OP_RSP_PENDING, OP_SAMPLE, PPU_ID, REG_COUNT_DATA,
    REG_ACK_TIMEOUT, REG_COUNT_INDEX, REG_CTRL, REG_EPOCH_CYCLES, REG_ERROR, REG_ID, REG_STATUS, REG_TABLE_DATA,
    REG_TABLE_INDEX, REG_WINDOW, BatchEntry, Ppu, Slice, copy_bursts, encode,
)


def enabled_ppu(window=3):
    ppu = Ppu()
    ppu.write(REG_WINDOW, window)
    ppu.write(REG_CTRL, 1)
    return ppu


def window_page(ppu, index):
    return (ppu.window << 14) | index


class SliceCounting(unittest.TestCase):

    def test_counts_saturate(self):
        piece = Slice()
        for _ in range(300):
            piece.sample(5, 2, 2, threshold=16)
        self.assertEqual(piece.read(5), [0, 0, 255, 0])
        self.assertEqual(piece.updates, 300)

    def test_epoch_clears_counts_and_list(self):
        piece = Slice()
        for _ in range(20):
            piece.sample(7, 1, 0, threshold=16)
        self.assertEqual(len(piece.candidates), 1)
        listed = piece.end_epoch()
        self.assertEqual([entry.page for entry in listed], [7])
        self.assertEqual(piece.read(7), [0, 0, 0, 0])
        self.assertEqual(piece.candidates, [])

    def test_majority_needs_threshold_and_half(self):
        piece = Slice()
        for _ in range(16):
            piece.sample(1, 1, 0, threshold=16)
        self.assertEqual(piece.candidates, [])
        piece.sample(1, 1, 0, threshold=16)
        self.assertEqual(piece.candidates[0].key, 17)
        for _ in range(17):
            piece.sample(1, 2, 0, threshold=16)
        self.assertEqual(piece.candidates, [])

    def test_home_majority_is_not_listed(self):
        piece = Slice()
        for _ in range(40):
            piece.sample(3, 0, 0, threshold=16)
        self.assertEqual(piece.candidates, [])

    def test_equal_keys_keep_arrival_order(self):
        piece = Slice()
        for page in (10, 11, 12):
            for _ in range(17):
                piece.sample(page, 1, 0, threshold=16)
        self.assertEqual([entry.page for entry in piece.candidates], [10, 11, 12])
        piece.sample(11, 1, 0, threshold=16)
        piece.sample(10, 1, 0, threshold=16)
        self.assertEqual([entry.page for entry in piece.candidates], [11, 10, 12])

    def test_update_with_same_key_moves_behind_equals(self):
        piece = Slice()
        for page in (20, 21):
            for _ in range(17):
                piece.sample(page, 1, 0, threshold=16)
        piece.sample(20, 3, 0, threshold=16)
        self.assertEqual([entry.page for entry in piece.candidates], [21, 20])
        self.assertEqual(piece.candidates[1].key, 17)

    def test_full_list_evicts_and_refuses(self):
        piece = Slice(depth=2)
        for page, samples in ((1, 20), (2, 18)):
            for _ in range(samples):
                piece.sample(page, 1, 0, threshold=16)
        for _ in range(18):
            piece.sample(3, 1, 0, threshold=16)
        self.assertEqual([entry.page for entry in piece.candidates], [1, 2])
        self.assertEqual(piece.drops, 2)
        piece.sample(3, 1, 0, threshold=16)
        self.assertEqual([entry.page for entry in piece.candidates], [1, 3])
        self.assertEqual(piece.inserts, 3)
        self.assertEqual(piece.drops, 3)


class Lookups(unittest.TestCase):

    def test_first_touch_then_home(self):
        ppu = enabled_ppu()
        page = window_page(ppu, 42)
        self.assertEqual(ppu.lookup(2, page), (OP_RSP_HOME, 2, page))
        self.assertEqual(ppu.lookup(0, page), (OP_RSP_HOME, 2, page))
        self.assertEqual(ppu.counters["INSTALLS"], 1)
        self.assertEqual(ppu.counters["LOOKUPS"], 2)

    def test_outside_window(self):
        ppu = enabled_ppu()
        page = (7 << 14) | 42
        self.assertEqual(ppu.lookup(1, page)[0], OP_RSP_OUTSIDE)
        ppu.sample(1, page, 0)
        self.assertEqual(ppu.counters["OUTSIDE"], 2)

    def test_links_closed_until_enable(self):
        ppu = Ppu()
        self.assertFalse(ppu.request(0, encode(OP_LOOKUP, 0, 5)))
        ppu.write(REG_CTRL, 1)
        self.assertTrue(ppu.request(0, encode(OP_LOOKUP, 0, 5)))
        self.assertTrue(ppu.request(0, encode(7, 0, 5)))
        self.assertEqual(ppu.counters["BAD_OPCODES"], 1)


def make_hot(ppu, index, home, target, samples=20):
    page = window_page(ppu, index)
    ppu.lookup(home, page)
    for _ in range(samples):
        ppu.request(home, encode(OP_SAMPLE, target, page))


class Batches(unittest.TestCase):

    def test_swap_moves_homes_and_data(self):
        ppu = enabled_ppu()
        make_hot(ppu, 8, 0, 1)
        make_hot(ppu, 13, 1, 0)
        ppu.memory[(0, 8)] = "p"
        ppu.memory[(1, 13)] = "q"
        ppu.epoch_end()
        notices = [message for message in ppu.outbound[2] if message[0] == OP_FREEZE]
        self.assertEqual([page & 0x3FFF for _, _, page in notices], [8, 13])
        self.assertEqual(ppu.lookup(3, window_page(ppu, 8))[0], OP_RSP_PENDING)
        ppu.run_batch()
        self.assertEqual(ppu.table.home[8], 1)
        self.assertEqual(ppu.table.home[13], 0)
        self.assertEqual(ppu.memory[(1, 8)], "p")
        self.assertEqual(ppu.memory[(0, 13)], "q")
        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)
        self.assertEqual(ppu.read(REG_STATUS) & 0x18, 0)

    def test_pairing_order(self):
        store = [
            BatchEntry(1, 2, 3, 30), BatchEntry(2, 0, 1, 20), BatchEntry(3, 1, 0, 25),
            BatchEntry(4, 3, 2, 40), BatchEntry(5, 0, 1, 50), BatchEntry(6, 1, 0, 25),
            BatchEntry(7, 0, 2, 60),
        ]
        pairs = [(p.index, q.index) for p, q in Ppu.pair(store)]
        self.assertEqual(pairs, [(5, 3), (2, 6), (1, 4)])

    def test_recheck_drops_stale_home(self):
        ppu = enabled_ppu()
        for index in (8, 13):
            ppu.lookup(0, window_page(ppu, index))
        ppu.table.set_home(13, 2)
        ppu.table.mark_pending(8)
        store = [BatchEntry(8, 0, 1, 20), BatchEntry(13, 0, 1, 20), BatchEntry(21, 0, 1, 20)]
        self.assertEqual(ppu.recheck(store), [])

    def test_page_relisted_during_its_swap(self):
        ppu = enabled_ppu()
        make_hot(ppu, 8, 0, 2)
        make_hot(ppu, 13, 2, 0)
        ppu.epoch_end()
        make_hot(ppu, 8, 0, 1)
        make_hot(ppu, 17, 1, 0)
        ppu.run_batch()
        ppu.epoch_end()
        self.assertIsNone(ppu.swap)
        self.assertEqual(ppu.table.home[8], 2)
        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)

    def test_epoch_during_batch_is_skipped(self):
        ppu = enabled_ppu()
        make_hot(ppu, 8, 0, 1)
        make_hot(ppu, 13, 1, 0)
        ppu.epoch_end()
        make_hot(ppu, 9, 0, 1)
        ppu.epoch_end()
        self.assertEqual(ppu.counters["SKIPPED_BATCHES"], 1)
        self.assertEqual(ppu.counters["EPOCHS"], 2)
        self.assertEqual(ppu.slices[1].candidates, [])


class Acknowledgements(unittest.TestCase):

    def setUp(self):
        self.ppu = enabled_ppu()
        self.ppu.write(0x008, 100)
        make_hot(self.ppu, 8, 0, 1)
        make_hot(self.ppu, 13, 1, 0)
        make_hot(self.ppu, 24, 2, 3)
        make_hot(self.ppu, 29, 3, 2)
        self.ppu.epoch_end()

    def test_freeze_timeout_keeps_old_homes(self):
        ppu = self.ppu
        late = (3, OP_FREEZE_ACK, window_page(ppu, 8))
        ppu.run_batch(withhold=lambda *ack: ack == late)
        self.assertEqual(ppu.read(REG_ERROR), ERROR_FREEZE_TIMEOUT)
        self.assertEqual(ppu.table.home[8], 0)
        self.assertFalse(ppu.table.pending[8])
        self.assertEqual(ppu.counters["SWAPS_FAILED"], 1)
        self.assertEqual(ppu.owed, {(3, OP_FREEZE_ACK, 8)})
        self.assertEqual(ppu.read(REG_STATUS) >> 3 & 7, 0b101)

    def test_owed_ack_blocks_swaps_until_it_arrives(self):
        ppu = self.ppu
        late = (3, OP_FREEZE_ACK, window_page(ppu, 8))
        ppu.run_batch(withhold=lambda *ack: ack == late)
        self.assertTrue(ppu.table.placed[24] and not ppu.table.pending[24])
        ppu.tick(1000)
        self.assertIsNone(ppu.swap)
        ppu.ack(*late)
        self.assertEqual(ppu.counters["STRAY_ACKS"], 0)
        self.assertIsNotNone(ppu.swap)
        ppu.ack(*late)
        self.assertEqual(ppu.counters["STRAY_ACKS"], 1)
        ppu.run_batch()
        self.assertEqual(ppu.table.home[24], 3)
        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)

    def test_home_timeout_keeps_new_homes(self):
        ppu = self.ppu
        late = (1, OP_HOME_ACK, window_page(ppu, 13))
        ppu.run_batch(withhold=lambda *ack: ack == late)
        self.assertEqual(ppu.read(REG_ERROR), ERROR_HOME_TIMEOUT)
        self.assertEqual(ppu.table.home[13], 0)
        self.assertFalse(ppu.table.pending[13])
        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)
        ppu.write(REG_ERROR, ERROR_HOME_TIMEOUT)
        self.assertEqual(ppu.read(REG_ERROR), 0)

    def test_ack_outside_its_step_is_stray(self):
        ppu = self.ppu
        ppu.ack(0, OP_HOME_ACK, window_page(ppu, 8))
        ppu.ack(0, OP_FREEZE_ACK, window_page(ppu, 24))
        ppu.ack(0, OP_FREEZE_ACK, window_page(ppu, 8))
        ppu.ack(0, OP_FREEZE_ACK, window_page(ppu, 8))
        self.assertEqual(ppu.counters["STRAY_ACKS"], 3)

    def test_axi_error_keeps_old_homes(self):
        ppu = self.ppu
        ppu.axi_fault = True
        ppu.run_batch()
        self.assertEqual(ppu.read(REG_ERROR), ERROR_AXI)
        self.assertEqual(ppu.table.home[8], 0)
        self.assertEqual(ppu.table.home[24], 3)
        self.assertEqual(ppu.counters["SWAPS_FAILED"], 1)
        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)

    def test_notices_in_table_order(self):
        ppu = self.ppu
        p, q = window_page(ppu, 8), window_page(ppu, 13)
        for link in range(CHIPLETS):
            self.assertEqual(ppu.take(link)[-2:], [(OP_FREEZE, 0, p), (OP_FREEZE, 0, q)])
        for link in range(CHIPLETS):
            ppu.ack(link, OP_FREEZE_ACK, p)
            ppu.ack(link, OP_FREEZE_ACK, q)
        for link in range(CHIPLETS):
            self.assertEqual(ppu.take(link), [(OP_HOME, 1, p), (OP_HOME, 0, q)])


class Registers(unittest.TestCase):

    def test_enable_is_set_only_and_locks_window(self):
        ppu = enabled_ppu(window=3)
        ppu.write(REG_CTRL, 0)
        self.assertEqual(ppu.read(REG_CTRL), 1)
        ppu.write(REG_WINDOW, 9)
        self.assertEqual(ppu.read(REG_WINDOW), 3)
        self.assertEqual(ppu.read(REG_ERROR), ERROR_CONFIG)
        ppu.write(REG_ERROR, 0)
        self.assertEqual(ppu.read(REG_ERROR), ERROR_CONFIG)
        ppu.write(REG_ERROR, ERROR_CONFIG)
        self.assertEqual(ppu.read(REG_ERROR), 0)
        ppu.core_reset()
        self.assertEqual(ppu.read(REG_CTRL), 0)
        self.assertEqual(ppu.read(REG_ID), PPU_ID)

    def test_counter_and_table_reads(self):
        ppu = enabled_ppu()
        page = window_page(ppu, 0x1235)
        ppu.lookup(2, page)
        for requester in (0, 1, 1, 3, 3, 3):
            ppu.sample(2, page, requester)
        ppu.write(REG_COUNT_INDEX, 0x1235)
        self.assertEqual(ppu.read(REG_COUNT_DATA), 0x0300_0201)
        ppu.write(REG_TABLE_INDEX, 0x1235)
        self.assertEqual(ppu.read(REG_TABLE_DATA), 0b0110)
        self.assertEqual(ppu.counters["UPDATES"], 6)

    def test_copy_burst_order(self):
        reads, writes = copy_bursts(2, 8, 13, 0, 1)
        self.assertEqual(len(reads), 256)
        self.assertEqual(reads[0], (2 << 32) | (8 << 16))
        self.assertEqual(reads[1], (2 << 32) | (1 << 30) | (13 << 16))
        self.assertEqual(writes[0], (2 << 32) | (1 << 30) | (8 << 16))
        self.assertEqual(reads[2] - reads[0], 512)


if __name__ == "__main__":
    unittest.main()


class EpochTimer(unittest.TestCase):
    """Epochs in the interface: the timer counts while ENABLE is set, follows EPOCH_CYCLES while it
    is stopped and takes a new value while it runs only at its next restart."""

    def epochs_after(self, ppu, cycles):
        ppu.tick(cycles)
        return ppu.counters["EPOCHS"]

    def test_write_while_stopped_starts_at_once(self):
        ppu = enabled_ppu()
        ppu.write(REG_EPOCH_CYCLES, 10)
        self.assertEqual(self.epochs_after(ppu, 9), 0)
        self.assertEqual(self.epochs_after(ppu, 1), 1)
        self.assertEqual(self.epochs_after(ppu, 10), 2)

    def test_write_while_running_applies_at_restart(self):
        ppu = enabled_ppu()
        ppu.write(REG_EPOCH_CYCLES, 10)
        ppu.tick(3)
        ppu.write(REG_EPOCH_CYCLES, 4)
        self.assertEqual(self.epochs_after(ppu, 6), 0)
        self.assertEqual(self.epochs_after(ppu, 1), 1)
        self.assertEqual(self.epochs_after(ppu, 3), 1)
        self.assertEqual(self.epochs_after(ppu, 1), 2)

    def test_zero_stops_at_restart(self):
        ppu = enabled_ppu()
        ppu.write(REG_EPOCH_CYCLES, 10)
        ppu.tick(2)
        ppu.write(REG_EPOCH_CYCLES, 0)
        self.assertEqual(self.epochs_after(ppu, 8), 1)
        self.assertEqual(self.epochs_after(ppu, 100), 1)

    def test_counts_only_while_enabled(self):
        ppu = Ppu()
        ppu.write(REG_EPOCH_CYCLES, 5)
        ppu.write(REG_EPOCH_CYCLES, 7)
        self.assertEqual(self.epochs_after(ppu, 20), 0)
        ppu.write(REG_CTRL, 1)
        self.assertEqual(self.epochs_after(ppu, 4), 0)
        self.assertEqual(self.epochs_after(ppu, 1), 1)
        self.assertEqual(self.epochs_after(ppu, 6), 1)
        self.assertEqual(self.epochs_after(ppu, 1), 2)


def clean_beats():
    return [(0, beat == 15) for _ in range(256) for beat in range(16)]


def set_beat(beats, burst, beat, response=None, last=None):
    number = 16 * burst + beat
    old_response, old_last = beats[number]
    beats[number] = (old_response if response is None else response,
                     old_last if last is None else last)
    return beats


def flip_last(beats, burst, beat):
    return set_beat(beats, burst, beat, last=not beats[16 * burst + beat][1])


class ReadLastFlag(unittest.TestCase):
    """Bursts and beats count from 0 here: beat 15 is the 16th of its burst and burst 255 is Q127."""

    def setUp(self):
        self.ppu = enabled_ppu()
        make_hot(self.ppu, 8, 0, 1)
        make_hot(self.ppu, 13, 1, 0)
        make_hot(self.ppu, 24, 2, 3)
        make_hot(self.ppu, 29, 3, 2)
        self.ppu.memory[(0, 8)] = "p"
        self.ppu.memory[(1, 13)] = "q"
        self.ppu.epoch_end()

    def assert_first_swap_failed(self):
        ppu = self.ppu
        self.assertEqual(ppu.read(REG_ERROR), ERROR_AXI)
        self.assertEqual(ppu.table.home[8], 0)
        self.assertEqual(ppu.table.home[13], 1)
        self.assertFalse(ppu.table.pending[8] or ppu.table.pending[13])
        self.assertIsNone(ppu.memory[(1, 8)])
        self.assertEqual(ppu.counters["SWAPS_FAILED"], 1)
        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)
        self.assertEqual(ppu.table.home[24], 3)

    def run_with(self, beats):
        self.ppu.read_beats = beats
        self.ppu.run_batch()

    def test_right_flags_give_no_error(self):
        self.run_with(clean_beats())
        ppu = self.ppu
        self.assertEqual(ppu.read(REG_ERROR), 0)
        self.assertEqual(ppu.table.home[8], 1)
        self.assertEqual(ppu.memory[(1, 8)], "p")
        self.assertEqual(ppu.counters["SWAPS_DONE"], 2)
        self.assertEqual(ppu.counters["SWAPS_FAILED"], 0)

    def test_flag_high_on_first_beat(self):
        self.run_with(flip_last(clean_beats(), 0, 0))
        self.assert_first_swap_failed()

    def test_flag_high_on_fifteenth_beat(self):
        self.run_with(flip_last(clean_beats(), 0, 14))
        self.assert_first_swap_failed()

    def test_flag_low_on_sixteenth_beat(self):
        self.run_with(flip_last(clean_beats(), 0, 15))
        self.assert_first_swap_failed()

    def test_wrong_flag_in_middle_burst(self):
        self.run_with(flip_last(clean_beats(), 127, 15))
        self.assert_first_swap_failed()

    def test_wrong_flag_in_last_burst(self):
        self.run_with(flip_last(clean_beats(), 255, 15))
        self.assert_first_swap_failed()

    def test_wrong_flag_with_error_response_is_one_error(self):
        self.run_with(set_beat(clean_beats(), 64, 15, response=2, last=False))
        self.assert_first_swap_failed()

    def test_wrong_flag_after_earlier_error(self):
        beats = set_beat(clean_beats(), 3, 7, response=2)
        self.run_with(flip_last(beats, 5, 0))
        self.assert_first_swap_failed()

    def test_wrong_flag_after_write_error(self):
        self.ppu.axi_fault = True
        self.run_with(flip_last(clean_beats(), 200, 15))
        self.assert_first_swap_failed()

    def test_beats_stay_framed_by_count(self):
        beats = flip_last(clean_beats(), 10, 15)
        beats = flip_last(beats, 10, 14)
        self.assertEqual(ppu_model.read_beat_errors(beats), [10 * 16 + 14, 10 * 16 + 15])
        both = set_beat(clean_beats(), 64, 15, response=2, last=False)
        self.assertEqual(ppu_model.read_beat_errors(both), [64 * 16 + 15])

    def test_core_reset_drops_the_beats_in_flight(self):
        ppu = self.ppu
        ppu.read_beats = flip_last(clean_beats(), 0, 3)
        ppu.core_reset()
        self.assertEqual(ppu.read(REG_ERROR), 0)
        ppu.write(REG_WINDOW, 3)
        ppu.write(REG_CTRL, 1)
        make_hot(ppu, 8, 0, 1)
        make_hot(ppu, 13, 1, 0)
        ppu.epoch_end()
        ppu.run_batch()
        self.assertEqual(ppu.read(REG_ERROR), 0)
        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)

    def test_short_stream_is_refused(self):
        self.ppu.read_beats = clean_beats()[:-1]
        with self.assertRaises(ValueError):
            self.ppu.run_batch()


def beats_with_length(burst, length):
    """Beats as the subordinate sends them, burst number `burst` with `length` beats and its flag on the last."""
    beats = []
    for number in range(256):
        count = length if number == burst else 16
        beats.extend((0, beat == count - 1) for beat in range(count))
    return beats


class ReadWaitLimit(unittest.TestCase):
    """A failed copy waits for missing read beats up to ACK_TIMEOUT with bit 16 set, from its first error."""

    def setUp(self):
        self.ppu = enabled_ppu()
        self.ppu.write(REG_ACK_TIMEOUT, 300)
        make_hot(self.ppu, 8, 0, 1)
        make_hot(self.ppu, 13, 1, 0)
        make_hot(self.ppu, 24, 2, 3)
        make_hot(self.ppu, 29, 3, 2)
        self.ppu.memory[(0, 8)] = "p"
        self.ppu.memory[(1, 13)] = "q"
        self.ppu.memory[(2, 24)] = "r"
        self.ppu.epoch_end()

    def freeze_acks(self):
        ppu = self.ppu
        for link in range(CHIPLETS):
            for opcode, _, page in ppu.take(link):
                if opcode == OP_FREEZE:
                    ppu.ack(link, OP_FREEZE_ACK, page)

    def assert_waiting(self):
        ppu = self.ppu
        self.assertEqual(ppu.swap.step, 3)
        self.assertTrue(ppu.read(REG_STATUS) & 1 << 4)
        self.assertTrue(ppu.table.pending[8] and ppu.table.pending[13])
        self.assertEqual(ppu.lookup(0, window_page(ppu, 8))[0], OP_RSP_PENDING)

    def assert_outcome(self):
        ppu = self.ppu
        ppu.run_batch()
        self.assertEqual(ppu.read(REG_ERROR), ERROR_AXI)
        self.assertEqual(ppu.table.home[8], 0)
        self.assertEqual(ppu.table.home[13], 1)
        self.assertFalse(ppu.table.pending[8] or ppu.table.pending[13])
        self.assertEqual(ppu.counters["SWAPS_FAILED"], 1)
        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)
        self.assertEqual(ppu.table.home[24], 3)
        self.assertEqual(ppu.memory[(3, 24)], "r")

    def wait_out(self, limit):
        ppu = self.ppu
        ppu.tick(limit - 1)
        self.assert_waiting()
        ppu.tick(1)
        self.assertEqual(ppu.swap.step, 4)
        notices = [message for message in ppu.outbound[0] if message[0] == OP_HOME]
        self.assertEqual(notices, [(OP_HOME, 0, window_page(ppu, 8)), (OP_HOME, 1, window_page(ppu, 13))])
        self.assert_outcome()

    def test_short_burst_waits_out_the_limit(self):
        for burst in (0, 127, 255):
            with self.subTest(burst=burst):
                self.setUp()
                self.ppu.read_beats = beats_with_length(burst, 15)
                self.freeze_acks()
                self.wait_out(300 | 1 << 16)

    def test_one_beat_burst(self):
        self.ppu.read_beats = beats_with_length(40, 1)
        self.freeze_acks()
        self.wait_out(300 | 1 << 16)

    def test_limit_is_at_least_ack_timeout(self):
        self.ppu.write(REG_ACK_TIMEOUT, 0x0003_0000)
        self.ppu.read_beats = beats_with_length(9, 15)
        self.freeze_acks()
        self.wait_out(0x0003_0000)

    def test_long_burst_ends_when_the_count_is_complete(self):
        for length in (17, 31, 32):
            with self.subTest(length=length):
                self.setUp()
                self.ppu.read_beats = beats_with_length(60, length)
                self.freeze_acks()
                self.assertEqual(self.ppu.swap.step, 4)
                self.assert_outcome()

    def test_held_responses_keep_the_copy_past_the_limit(self):
        ppu = self.ppu
        ppu.responses_held = True
        ppu.read_beats = beats_with_length(254, 15)
        self.freeze_acks()
        ppu.tick(3 * (1 << 16))
        self.assert_waiting()
        ppu.release_responses()
        self.assertEqual(ppu.swap.step, 4)
        self.assert_outcome()

    def test_copy_without_error_is_unchanged(self):
        ppu = self.ppu
        ppu.read_beats = beats_with_length(0, 16)
        self.freeze_acks()
        self.assertEqual(ppu.swap.step, 4)
        ppu.run_batch()
        self.assertEqual(ppu.read(REG_ERROR), 0)
        self.assertEqual(ppu.memory[(1, 8)], "p")
        self.assertEqual(ppu.counters["SWAPS_DONE"], 2)

    def test_zero_waits_until_a_core_reset(self):
        ppu = self.ppu
        ppu.write(REG_ACK_TIMEOUT, 0)
        ppu.read_beats = beats_with_length(127, 15)
        self.freeze_acks()
        ppu.tick(1 << 20)
        ppu.run_batch()
        self.assert_waiting()
        self.assertEqual(ppu.read(REG_ERROR), ERROR_AXI)
        ppu.core_reset()
        self.assertEqual(ppu.read(REG_STATUS) & 1 << 4, 0)
        self.assertEqual(ppu.read(REG_ERROR), 0)
        ppu.write(REG_WINDOW, 3)
        ppu.write(REG_CTRL, 1)
        make_hot(ppu, 8, 0, 1)
        make_hot(ppu, 13, 1, 0)
        ppu.epoch_end()
        ppu.run_batch()
        self.assertEqual(ppu.counters["SWAPS_DONE"], 1)
        self.assertEqual(ppu.table.home[8], 1)

    def test_write_during_unlimited_wait_applies_from_the_next_error(self):
        ppu = self.ppu
        ppu.write(REG_ACK_TIMEOUT, 0)
        ppu.responses_held = True
        ppu.read_beats = beats_with_length(20, 15)
        self.freeze_acks()
        ppu.tick(2000)
        ppu.write(REG_ACK_TIMEOUT, 2000)
        ppu.tick(1 << 17)
        self.assert_waiting()
        ppu.release_responses(error=True)
        self.wait_out(2000 | 1 << 16)

    def test_limited_wait_keeps_its_limit(self):
        ppu = self.ppu
        ppu.responses_held = True
        ppu.read_beats = beats_with_length(20, 15)
        self.freeze_acks()
        ppu.tick(1000)
        ppu.write(REG_ACK_TIMEOUT, 0x0004_0000)
        ppu.copy_error()
        ppu.release_responses(error=True)
        self.wait_out((300 | 1 << 16) - 1000)
