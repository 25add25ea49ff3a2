import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import act_model as m


def opened(tracker, handle, count, target=9, window=4, cookie=0x1234):
    tracker.step(tx=m.tx_open(handle, count, target, window, cookie))


# sec-ded

def test_ecc_clean_words_decode_clean():
    rng = random.Random(3)
    for _ in range(200):
        data = rng.getrandbits(57)
        assert m.ecc_decode(m.ecc_encode(data)) == (data, "clean")


def test_zero_word_is_a_valid_closed_handle():
    assert m.ecc_encode(0) == 0
    assert m.ecc_decode(0) == (0, "clean")


def test_every_single_bit_error_is_corrected():
    rng = random.Random(4)
    data = rng.getrandbits(57)
    word = m.ecc_encode(data)
    for bit in range(64):
        assert m.ecc_decode(word ^ (1 << bit)) == (data, "corrected")


def test_every_double_bit_error_is_detected():
    data = 0x0123456789ABCDE & ((1 << 57) - 1)
    word = m.ecc_encode(data)
    for first in range(64):
        for second in range(first + 1, 64):
            assert m.ecc_decode(word ^ (1 << first) ^ (1 << second))[1] == "double"


def test_injection_masks_on_check_bits():
    word = m.ecc_encode(m.HandleState(open=True, local=3, remote=3, cookie=77).pack())
    for k in range(7):
        assert m.ecc_decode(word ^ (1 << (57 + k)))[1] == "corrected"
    assert m.ecc_decode(word ^ (0b11 << 57))[1] == "double"
    assert m.ecc_decode(word ^ (0b1000001 << 57))[1] == "double"


# operation life cycle

def test_single_fragment_operation_completes():
    tracker = m.Tracker()
    opened(tracker, 5, 1, cookie=0xABC)
    tracker.step(tx=m.tx_sent(5, 0xABC))
    tracker.step(rx=m.rx_event(5, 0, 0xABC))
    assert tracker.completions == [m.completion(5, 0xABC, 9)]
    assert tracker.target_count[9] == [0, 0]
    assert tracker.window_count[4] == [0, 0]


def test_one_edge_order_is_tx_rx_rt():
    tracker = m.Tracker()
    opened(tracker, 7, 2, cookie=1)
    tracker.step(tx=m.tx_sent(7, 1), rx=m.rx_event(7, 0, 1), rt=m.rx_event(7, 0, 1))
    assert tracker.stale == 1
    tracker.step(tx=m.tx_sent(7, 1), rx=m.rx_event(7, 1, 1), rt=m.rx_event(7, 1, 1))
    assert tracker.stale == 2
    assert tracker.completions == [m.completion(7, 1, 9, False)]


def test_resend_before_ack_marks_completion():
    tracker = m.Tracker()
    opened(tracker, 8, 1, cookie=3)
    tracker.step(rt=m.rx_event(8, 0, 3))
    tracker.step(tx=m.tx_sent(8, 3), rx=m.rx_event(8, 0, 3))
    assert tracker.completions == [m.completion(8, 3, 9, True)]


def test_late_ack_after_reuse_is_stale():
    tracker = m.Tracker()
    opened(tracker, 12, 1, cookie=100)
    tracker.step(rt=m.rx_event(12, 0, 100))
    tracker.step(tx=m.tx_sent(12, 100), rx=m.rx_event(12, 0, 100))
    opened(tracker, 12, 2, cookie=101)
    tracker.step(rx=m.rx_event(12, 0, 100), rt=m.rx_event(12, 0, 100))
    assert tracker.stale == 2
    assert tracker.handles[12].remote == 2
    assert not tracker.handles[12].retransmitted


@pytest.mark.parametrize("count,error", [(0, True), (1, False), (64, False), (65, True)])
def test_fragment_count_limits(count, error):
    tracker = m.Tracker()
    opened(tracker, 20, count)
    assert tracker.proto_errors == int(error)
    assert tracker.handles[20].open != error
    assert tracker.target_count[9][0] == int(not error)


def test_acks_at_and_above_the_count_are_stale():
    tracker = m.Tracker()
    opened(tracker, 21, 8, cookie=5)
    for _ in range(8):
        tracker.step(tx=m.tx_sent(21, 5))
    for index in range(7):
        tracker.step(rx=m.rx_event(21, index, 5))
    tracker.step(rx=m.rx_event(21, 8, 5), rt=m.rx_event(21, 40, 5))
    assert tracker.stale == 2
    assert tracker.completions == []
    tracker.step(rx=m.rx_event(21, 7, 5))
    assert len(tracker.completions) == 1


def test_protocol_errors_change_no_state():
    tracker = m.Tracker()
    tracker.step(tx=m.tx_sent(30, 9))
    opened(tracker, 30, 1, cookie=9)
    opened(tracker, 30, 3, target=11, window=6, cookie=10)
    tracker.step(tx=m.tx_sent(30, 9))
    tracker.step(tx=m.tx_sent(30, 9))
    assert tracker.proto_errors == 3
    assert tracker.handles[30].cookie == 9
    assert tracker.target_count[11] == [0, 0]


def test_last_ack_before_last_fragment_sent():
    tracker = m.Tracker()
    opened(tracker, 31, 2, cookie=1)
    tracker.step(tx=m.tx_sent(31, 1))
    tracker.step(rx=m.rx_event(31, 0, 1))
    tracker.step(rx=m.rx_event(31, 1, 1))
    assert tracker.window_count[4] == [0, 0]
    assert tracker.target_count[9] == [1, 0]
    assert tracker.handles[31].open
    assert tracker.completions == []
    tracker.step(tx=m.tx_sent(31, 1))
    assert tracker.completions == [m.completion(31, 1, 9)]
    assert tracker.target_count[9] == [0, 0]
    assert tracker.proto_errors == 0
    assert not tracker.handles[31].open


def test_fragment_sent_behind_a_stalled_bank_finds_its_handle():
    tracker = m.Tracker()
    opened(tracker, 1, 1, target=20, window=2, cookie=0x55)
    tracker.step(rx=m.rx_event(1, 0, 0x55))
    tracker.step(rt=m.rx_event(1, 0, 0x55))
    assert tracker.completions == []
    assert tracker.stale == 1
    tracker.step(tx=m.tx_sent(1, 0x55))
    assert tracker.completions == [m.completion(1, 0x55, 20)]
    assert tracker.proto_errors == 0
    opened(tracker, 1, 1, target=21, cookie=0x56)
    assert tracker.handles[1].local == 1


def test_fragment_sent_after_close_is_a_protocol_error():
    tracker = m.Tracker()
    opened(tracker, 32, 1, cookie=2)
    tracker.step(tx=m.tx_sent(32, 2), rx=m.rx_event(32, 0, 2))
    tracker.step(tx=m.tx_sent(32, 2))
    assert tracker.proto_errors == 1
    assert tracker.stale == 0


def test_fragment_sent_past_zero_with_acks_outstanding_is_a_protocol_error():
    tracker = m.Tracker()
    opened(tracker, 33, 1, cookie=3)
    tracker.step(tx=m.tx_sent(33, 3))
    tracker.step(tx=m.tx_sent(33, 3))
    assert tracker.proto_errors == 1
    assert tracker.handles[33].open
    assert tracker.target_count[9] == [0, 0]


def test_fragment_sent_with_another_cookie_is_stale():
    tracker = m.Tracker()
    opened(tracker, 34, 2, cookie=4)
    tracker.step(tx=m.tx_sent(34, 5))
    assert tracker.stale == 1
    assert tracker.proto_errors == 0
    assert tracker.handles[34].local == 2


def test_late_fragment_sent_after_error_completion_is_stale():
    tracker = m.Tracker()
    opened(tracker, 35, 3, target=70, window=11, cookie=0x100)
    tracker.inject(35, 0b0000011)
    tracker.step(tx=m.tx_sent(35, 0x100))
    tracker.step(tx=m.tx_sent(35, 0x100))
    assert tracker.completions == [m.completion(35, error=True, window_held=True, target_held=True)]
    opened(tracker, 35, 1, target=71, window=12, cookie=0x101)
    tracker.step(tx=m.tx_sent(35, 0x100))
    tracker.step(tx=m.tx_sent(35, 0x100))
    assert tracker.stale == 2
    assert tracker.handles[35].local == 1
    tracker.step(tx=m.tx_sent(35, 0x101), rx=m.rx_event(35, 0, 0x101))
    assert tracker.completions[1:] == [m.completion(35, 0x101, 71)]
    assert tracker.target_count[71] == [0, 0]


# flushes

def test_flush_waits_for_open_taken_at_the_same_edge():
    tracker = m.Tracker()
    tracker.step(tx=m.tx_open(40, 1, 7, 2, 1), flreq=m.flush_request(m.KIND_TARGET, 7, 5))
    assert tracker.responses == []
    opened(tracker, 41, 1, target=7, cookie=2)
    tracker.step(tx=m.tx_sent(40, 1))
    assert tracker.responses == [m.flush_response(m.KIND_TARGET, 5, m.STATUS_DONE)]
    assert tracker.target_count[7] == [0, 1]


def test_flush_after_open_counts_old_epoch():
    tracker = m.Tracker()
    opened(tracker, 42, 1, target=7, window=3, cookie=4)
    tracker.step(flreq=m.flush_request(m.KIND_WINDOW, 3, 9))
    tracker.step(tx=m.tx_sent(42, 4))
    assert tracker.responses == []
    tracker.step(rx=m.rx_event(42, 0, 4))
    assert tracker.responses == [m.flush_response(m.KIND_WINDOW, 9, m.STATUS_DONE)]


def test_duplicate_open_then_flush_is_answered():
    tracker = m.Tracker()
    opened(tracker, 5, 2, target=3, window=1, cookie=1)
    tracker.step(tx=m.tx_open(5, 1, 9, 4, 2))
    tracker.step(flreq=m.flush_request(m.KIND_TARGET, 9, 1))
    tracker.step(flreq=m.flush_request(m.KIND_WINDOW, 4, 2))
    assert tracker.proto_errors == 1
    assert len(tracker.responses) == 2


def test_second_flush_of_one_object_waits_in_the_buffer():
    tracker = m.Tracker()
    opened(tracker, 6, 1, target=3, cookie=1)
    tracker.step(flreq=m.flush_request(m.KIND_TARGET, 3, 1))
    tracker.step(flreq=m.flush_request(m.KIND_TARGET, 3, 2))
    tracker.step(flreq=m.flush_request(m.KIND_WINDOW, 5, 3))
    assert not tracker.can_take_flush()
    with pytest.raises(ValueError):
        tracker.step(flreq=m.flush_request(m.KIND_WINDOW, 6, 4))
    opened(tracker, 7, 1, target=3, cookie=2)
    tracker.step(tx=m.tx_sent(6, 1))
    assert tracker.responses == [m.flush_response(m.KIND_TARGET, 1, m.STATUS_DONE),
                                 m.flush_response(m.KIND_WINDOW, 3, m.STATUS_DONE)]
    tracker.step(tx=m.tx_sent(7, 2))
    assert tracker.responses[2:] == [m.flush_response(m.KIND_TARGET, 2, m.STATUS_DONE)]


def test_ninth_flush_waits_for_room_in_the_table():
    tracker = m.Tracker()
    for window in range(8):
        opened(tracker, 100 + window, 1, window=window, cookie=window)
        tracker.step(flreq=m.flush_request(m.KIND_WINDOW, window, window))
    tracker.step(flreq=m.flush_request(m.KIND_TARGET, 480, 8))
    assert tracker.responses == []
    tracker.step(tx=m.tx_sent(100, 0), rx=m.rx_event(100, 0, 0))
    assert tracker.responses == [m.flush_response(m.KIND_WINDOW, 0, m.STATUS_DONE),
                                 m.flush_response(m.KIND_TARGET, 8, m.STATUS_DONE)]


def test_open_after_a_waiting_flush_counts_after_it():
    tracker = m.Tracker()
    for window in range(8):
        opened(tracker, 100 + window, 1, window=window, cookie=window)
        tracker.step(flreq=m.flush_request(m.KIND_WINDOW, window, window))
    opened(tracker, 110, 1, target=90, window=20, cookie=1)
    tracker.step(flreq=m.flush_request(m.KIND_TARGET, 90, 8))
    opened(tracker, 111, 1, target=90, window=20, cookie=2)
    assert tracker.target_count[90] == [1, 1]
    tracker.step(tx=m.tx_sent(100, 0), rx=m.rx_event(100, 0, 0))
    tracker.step(tx=m.tx_sent(110, 1))
    assert tracker.responses[-1] == m.flush_response(m.KIND_TARGET, 8, m.STATUS_DONE)
    assert tracker.target_count[90] == [0, 1]


def test_open_behind_a_second_flush_of_one_object_counts_before_it():
    tracker = m.Tracker()
    opened(tracker, 60, 1, window=14, cookie=1)
    tracker.step(flreq=m.flush_request(m.KIND_WINDOW, 14, 1))
    tracker.step(flreq=m.flush_request(m.KIND_WINDOW, 14, 2))
    opened(tracker, 61, 1, window=14, cookie=2)
    assert tracker.window_count[14] == [1, 1]
    tracker.step(tx=m.tx_sent(60, 1), rx=m.rx_event(60, 0, 1))
    assert tracker.responses == [m.flush_response(m.KIND_WINDOW, 1, m.STATUS_DONE)]
    tracker.step(tx=m.tx_sent(61, 2), rx=m.rx_event(61, 0, 2))
    assert tracker.responses[1:] == [m.flush_response(m.KIND_WINDOW, 2, m.STATUS_DONE)]


def test_release_of_a_flush_in_the_request_buffer_waits_for_its_take():
    tracker = m.Tracker()
    opened(tracker, 62, 1, window=15, cookie=1)
    opened(tracker, 63, 2, window=15, cookie=2)
    tracker.inject(63, 0b0000011)
    tracker.step(tx=m.tx_sent(63, 2))
    tracker.step(tx=m.tx_sent(63, 2))
    assert tracker.completions == [m.completion(63, error=True, window_held=True, target_held=True)]
    for window in range(8):
        opened(tracker, 100 + window, 1, window=window, cookie=window)
        tracker.step(flreq=m.flush_request(m.KIND_WINDOW, window, window))
    tracker.step(flreq=m.flush_request(m.KIND_WINDOW, 15, 9))
    tracker.release(m.KIND_WINDOW, 15)
    assert tracker.window_count[15] == [2, 0]
    tracker.step(tx=m.tx_sent(100, 0), rx=m.rx_event(100, 0, 0))
    assert tracker.window_count[15] == [1, 0]
    tracker.step(tx=m.tx_sent(62, 1), rx=m.rx_event(62, 0, 1))
    assert tracker.responses[-1] == m.flush_response(m.KIND_WINDOW, 9, m.STATUS_RELEASED)
    assert tracker.window_count[15] == [0, 0]


def test_malformed_window_flush():
    tracker = m.Tracker()
    tracker.step(flreq=m.flush_request(m.KIND_WINDOW, 40, 3))
    assert tracker.responses == [m.flush_response(m.KIND_WINDOW, 3, m.STATUS_MALFORMED)]
    assert tracker.window_epoch == [0] * m.WINDOWS


def test_double_bit_error_then_release():
    tracker = m.Tracker()
    opened(tracker, 50, 2, target=60, window=8, cookie=7)
    tracker.inject(50, 0b0000011)
    tracker.step(tx=m.tx_sent(50, 7))
    tracker.step(rx=m.rx_event(50, 0, 7))
    assert tracker.completions == [m.completion(50, error=True, window_held=True, target_held=True)]
    assert tracker.ecc_uncorrected == 1
    assert tracker.ecc_status == 50 | 1 << 31
    tracker.release(m.KIND_TARGET, 60)
    tracker.step(flreq=m.flush_request(m.KIND_TARGET, 60, 4))
    assert tracker.responses == []
    tracker.release(m.KIND_TARGET, 60)
    assert tracker.responses == [m.flush_response(m.KIND_TARGET, 4, m.STATUS_RELEASED)]


def test_double_bit_error_after_local_completion_holds_only_the_window():
    tracker = m.Tracker()
    opened(tracker, 52, 1, target=61, window=9, cookie=8)
    tracker.inject(52, 0b0011000)
    tracker.step(tx=m.tx_sent(52, 8))
    tracker.step(rx=m.rx_event(52, 0, 8))
    assert tracker.completions == [m.completion(52, error=True, window_held=True)]
    assert tracker.target_count[61] == [0, 0]
    assert tracker.window_count[9] == [1, 0]


def test_double_bit_error_on_a_closed_handle_loses_nothing():
    tracker = m.Tracker()
    opened(tracker, 53, 1, cookie=8)
    tracker.step(tx=m.tx_sent(53, 8))
    tracker.inject(53, 0b0000101)
    tracker.step(rx=m.rx_event(53, 0, 8))
    tracker.step(tx=m.tx_open(53, 2, 62, 10, 9))
    assert tracker.ecc_uncorrected == 1
    assert tracker.ecc_status == 0
    assert tracker.handles[53].open
    assert tracker.completions == [m.completion(53, 8, 9)]


def test_double_bit_error_after_remote_completion_holds_only_the_target():
    tracker = m.Tracker()
    opened(tracker, 54, 2, target=63, window=13, cookie=9)
    tracker.step(rx=m.rx_event(54, 0, 9))
    tracker.step(rx=m.rx_event(54, 1, 9))
    tracker.inject(54, 0b0000110)
    tracker.step(tx=m.tx_sent(54, 9))
    tracker.step(tx=m.tx_sent(54, 9))
    assert tracker.completions == [m.completion(54, error=True, target_held=True)]
    assert tracker.window_count[13] == [0, 0]
    assert tracker.target_count[63] == [1, 0]
    tracker.step(tx=m.tx_sent(54, 9))
    assert tracker.proto_errors == 1


def test_single_bit_error_is_corrected_once():
    tracker = m.Tracker()
    opened(tracker, 51, 3, cookie=7)
    tracker.inject(51, 0b1000000)
    tracker.step(tx=m.tx_sent(51, 7))
    tracker.step(tx=m.tx_sent(51, 7))
    tracker.step(tx=m.tx_sent(51, 7))
    assert tracker.ecc_corrected == 1
    assert tracker.proto_errors == 0


# vectors

def test_committed_vectors_match_the_generator(tmp_path):
    committed = ROOT / "tests" / "cases" / "act_events.hex"
    first = committed.read_text().splitlines()[0].split()
    seed = int(first[first.index("--seed") + 1])
    groups = int(first[first.index("--groups") + 1])
    fresh = tmp_path / "act_events.hex"
    m.write_vectors(str(fresh), seed, groups)
    assert fresh.read_text().splitlines()[1:] == committed.read_text().splitlines()[1:]


def test_vectors_are_replayed_identically():
    groups = m.random_groups(7, 300)
    first = m.Tracker()
    second = m.Tracker()
    for _, tx, rx, rt in groups:
        first.step(tx=tx, rx=rx, rt=rt)
    for _, tx, rx, rt in groups:
        second.step(tx=tx, rx=rx, rt=rt)
    assert first.completions == second.completions
    assert first.completions
