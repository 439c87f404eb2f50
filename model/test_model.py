import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import atrato_model as model

PLUS = model.TapConfig([0] * 4, {pair: 0 for pair in model.XTALK_ORDER}, 0)
NO_START = (0, 8000)


def ones(index):
    return tuple([(1, 0)] + [(0, 0)] * 15)


def feed(partition, frames, config=PLUS, start=NO_START, samples=ones):
    for index, fault in frames:
        partition.frame(index, fault, samples(index), index, lambda m: config, start)


def first_ve(partition, m):
    words = partition.store.read(m)
    return None if words is None else words[0]


def test_phase_table():
    assert (model.COS_TABLE[0], model.SIN_TABLE[0]) == (2047, 0)
    assert (model.COS_TABLE[2], model.SIN_TABLE[2]) == (2008, 399)
    assert (model.COS_TABLE[4], model.SIN_TABLE[4]) == (1891, 783)
    assert (model.COS_TABLE[8], model.SIN_TABLE[8]) == (1447, 1447)
    assert (model.COS_TABLE[16], model.SIN_TABLE[16]) == (0, 2047)
    assert (model.COS_TABLE[32], model.SIN_TABLE[32]) == (-2047, 0)
    assert (model.COS_TABLE[34], model.SIN_TABLE[34]) == (-2008, -399)
    assert (model.COS_TABLE[40], model.SIN_TABLE[40]) == (-1447, -1447)
    assert (model.COS_TABLE[60], model.SIN_TABLE[60]) == (1891, -783)


def test_matched_filter_and_cross_talk_by_hand():
    history = [(1, 0), (0, 3)] + [(0, 0)] * 62
    assert model.matched_filter([0, 1, 2, 3], history) == [(1, 3), (-1, 3), (1, -3), (-1, -3)]

    # 1000 - 0.5 * 101 lies on a half and rounds up
    coefficients = {pair: 0 for pair in model.XTALK_ORDER}
    coefficients[(1, 0)] = 8192
    corrected = model.cross_talk([(101, -50), (1000, 0), (7, -7), (0, 0)], coefficients)
    assert corrected == [(101, -50), (950, 25), (7, -7), (0, 0)]


def test_matched_filter_saturates_at_22_bits():
    history = [(-32768, 32767)] * 64
    all_minus = (1 << 64) - 1
    assert model.matched_filter([all_minus, 0, 0, 0], history)[0] == ((1 << 21) - 1, -32767 * 64)
    assert model.matched_filter([0, 0, 0, 0], history)[0] == (-(1 << 21), 32767 * 64)


def test_ve_shift_round_saturate():
    assert model.ve_value(5, 1) == (3, False)
    assert model.ve_value(-5, 1) == (-2, False)
    assert model.ve_value(-6, 2) == (-1, False)
    assert model.ve_value(132, 7) == (2, False)
    assert model.ve_value(40000, 0) == (32767, True)
    assert model.ve_value(-40000, 0) == (-32768, True)


def test_delay_phase_and_rotation():
    assert model.delay_phase(4096, 0, 256, 0, 0) == (1, 0)
    assert model.delay_phase(0, 0, 0, 0, -1) == (0, 63)
    assert model.delay_phase(0, 0, 0, 0, 14 * 256 - 1) == (13, 63)
    assert model.delay_phase(0, 0, 0, 0, 14 * 256) == (14, 0)
    assert model.delay_phase(0, 0, 0, 0, 15 * 256 + 7) == (14, 1)
    assert model.delay_phase(0, 0, 0, 0, 320) == (1, 16)
    assert model.rotate((1000, 0), 16) == (0, -1000)
    assert model.rotate((1000, 0), 0) == (1000, 0)
    assert model.rotate((0, 0), 5) == (0, 0)


def test_partial_reads_delayed_rotated_ve():
    config = model.BeamConfig([(0, 0)] * 4, [(0, 0, 0, 0, 320)] * 3, [[(0, 0)] * 16] * 4)
    partition = model.Partition(0)
    words = [(0, 0)] * 64
    words[0] = (1000, 0)
    partition.store.write(99, words)
    beams = partition.partial(100, 8000, config, 2)
    assert beams[0] == [(0, -1000), (0, -1000)]
    assert beams[63][1] == (0, -1000)
    assert partition.partial(101, 8000, config, 1)[0] == [(0, 0)]

    # during the first 16 outputs a VE sample before m0 reads as zero
    assert partition.partial(100, 100, config, 1)[0] == [(0, 0)]


def test_lost_frame_reads_zero():
    partition = model.Partition(0)
    feed(partition, [(i, model.FAULT_MISSING if i == 10 else model.FAULT_NONE) for i in range(68)])
    assert first_ve(partition, 16) == (63, 0)

    partition = model.Partition(0)
    feed(partition, [(i, model.FAULT_CHECK if i == 20 else model.FAULT_NONE) for i in range(68)])
    assert first_ve(partition, 16) == (63, 0)


def test_lost_frame_leaves_other_samples():
    # frame 69 is lost after its index, and sample 61 of the same taps stays
    partition = model.Partition(0)
    feed(partition, [(i, model.FAULT_CHECK if i == 69 else model.FAULT_NONE) for i in range(72)])
    assert first_ve(partition, 17) == (63, 0)


def test_late_filter_loses_overwritten_taps():
    partition = model.Partition(0)
    feed(partition, [(i, model.FAULT_NONE) for i in range(67)])
    assert first_ve(partition, 15) == (64, 0)
    feed(partition, [(67, model.FAULT_MISSING), (68, model.FAULT_NONE)])
    assert first_ve(partition, 16) == (62, 0)
    assert partition.newest == 16

    # several outputs due at once: only the newest is computed
    partition = model.Partition(0)
    feed(partition, [(i, model.FAULT_NONE if i < 67 or i > 71 else model.FAULT_MISSING) for i in range(73)])
    assert first_ve(partition, 16) is None
    assert first_ve(partition, 17) == (58, 0)


def test_start_zeroing():
    partition = model.Partition(0)
    feed(partition, [(i, model.FAULT_NONE) for i in range(68)], start=(10, 16))
    assert first_ve(partition, 16) == (58, 0)


def test_saturating_echo():
    def strong(index):
        return tuple([(20000, -20000)] + [(0, 0)] * 15)

    partition = model.Partition(0)
    feed(partition, [(i, model.FAULT_NONE) for i in range(68)], samples=strong)
    assert first_ve(partition, 16) == (32767, -32768)
    assert 16 in partition.ve_saturated

    shifted = model.TapConfig([0] * 4, {pair: 0 for pair in model.XTALK_ORDER}, 6)
    partition = model.Partition(0)
    feed(partition, [(i, model.FAULT_NONE) for i in range(68)], config=shifted, samples=strong)
    assert first_ve(partition, 16) == (20000, -20000)
    assert not partition.ve_saturated


def test_combine_and_gain():
    assert model.combine([(1, 2), (3, 4), (5, 6), (7, 8)], [True, False, True, True]) == (13, 16)
    assert model.gain_word(1000, 256, 0) == (1000, False)
    assert model.gain_word(-3, 128, 0) == (-1, False)
    assert model.gain_word(1000, 256, 3) == (125, False)
    assert model.gain_word(40000, 256, 0) == (32767, True)
    assert model.beam_word((1000, -3), 256, 0) == (0x03E8FFFD, False)


def test_register_decoding():
    registers = model.Registers(2)
    registers.write(0x103, 0x80000000)
    registers.write(0x10B, 0xC000)
    registers.write(0x10E, 7)
    registers.write(0x124, 0x0002FFFF)
    registers.write(0x128, 0x00010001)
    registers.write(0x211, 0x00051FFF)
    taps = registers.tap_config()
    assert taps.taps[1] == 1 << 63
    assert taps.coefficients[(3, 0)] == -16384
    assert taps.shift == 7
    beams = registers.beam_config()
    assert beams.fans[1][:2] == (-1, 2)
    assert beams.fans[2] == (0, 0, 0, 0, 0)
    assert beams.elements[1][1] == (-1, 5)
    assert registers.read(0x000) == 0x42460002
    assert registers.read(0x100) == 0


def zero_lanes(first, count):
    lanes = []
    for _ in range(model.PARTITIONS):
        lanes.append([((first + j) % model.SAMPLE_RANGE, model.FAULT_NONE, ((0, 0),) * 16) for j in range(count)])
    return lanes


def test_start_decision():
    registers = [(0x00C, 1), (0x001, 1), (model.PING_ADDRESS, 0)]
    lanes = zero_lanes(100, 12)
    epoch = model.run_epoch(lanes, [101, 102, 101, 103], range(12), registers, [], 1)
    assert (epoch.start, epoch.first, epoch.due) == (103, 26, 25)
    assert [output.m for output in epoch.outputs] == [26, 27]

    lanes = zero_lanes(65530, 12)
    epoch = model.run_epoch(lanes, [65534, 65535, 0, 65535], range(12), registers, [], 1)
    assert (epoch.start, epoch.first) == (0, 0)

    # a lane that never locks: the decision falls 9.5 frames after the first index
    lanes = zero_lanes(100, 16)
    timeout = [(0x004, 19950)] + registers
    epoch = model.run_epoch(lanes, [101, 101, None, 101], range(16), timeout, [], 1)
    assert (epoch.start, epoch.due, epoch.first) == (101, 26, 27)
    assert [output.participating for output in epoch.outputs] == [[True, True, False, True]] * 2
    with pytest.raises(AssertionError):
        model.run_epoch(lanes, [101, 101, None, 101], range(16), registers, [], 1)
