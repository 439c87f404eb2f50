import argparse
import cmath
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import atrato_model as model

CASES_DIR = os.path.join('tests', 'cases')
NEVER = 0xFFFFFFFF

# lane file faults and event accesses that only the testbench knows
FAULT_IDLE = 8
FAULT_RELOCK = 9
WAIT_ADDRESS = 0xFFE
STATUS_ADDRESS = 0xFFD
FAULT_HELD = 10
FAULT_INDEX = 11
FAULT_START_INSIDE = 12

# the lane of the code errors and resets that code_error_reset adds
CODE_ERROR_LANE = 1

# frame position of the K27.7 of fault 12, the low byte of element 5's Q
FAULT_START_INSIDE_POSITION = 26
TRIAL_ADDRESS = 0xFFC

XTALK = {(1, 0): 0.25, (2, 0): -0.15, (2, 1): 0.3, (3, 0): 0.1, (3, 1): -0.2, (3, 2): 0.35}
XTALK_SHIFT = 1


# codes, taps and geometry

def make_codes(rng):
    codes = []
    while len(codes) < model.CODES:
        chips = [0] * 8 + [1] * 8
        rng.shuffle(chips)
        if chips not in codes:
            codes.append(chips)
    return codes


def code_taps(chips, rotation=0):
    # tap n takes chip 15 - n, so the filter correlates against the chips as sent
    taps = 0
    for n in range(model.TAPS):
        if chips[(15 - n + rotation) % 16]:
            taps |= 1 << n
    return taps


# Projector x and element y are moved below zero and the other term of each
# sum by as much above, so the position sign bits are used while every sum
# and delay stays where the fans were set up for.
SHIFT_X = 1000
SHIFT_Y = 700


def make_geometry(rng):
    projectors = [(200 + 1200 * (k & 1) - SHIFT_X, 200 + 1200 * (k >> 1) + SHIFT_Y) for k in range(model.CODES)]
    elements = []
    for p in range(model.PARTITIONS):
        row = []
        for e in range(model.ELEMENTS):
            x = 150 * (e & 3) + 700 * (p & 1) + rng.randrange(0, 120) + SHIFT_X
            y = 150 * (e >> 2) + 700 * (p >> 1) + rng.randrange(0, 120) - SHIFT_Y
            row.append((x, y))
        elements.append(row)
    return projectors, elements


FANS = [
    (-3000, 300, 95, 0, 400),
    (250, -3000, 0, 95, 1900),
    (-2200, -2200, 70, 70, 1950),
]


def fans_for(channels):
    # a single channel must span every whole delay on its own
    if channels == 1:
        return [FANS[0][:4] + (1700,)] + FANS[1:]
    return FANS


def position_word(position):
    return (position[0] & 0x1FFF) | ((position[1] & 0x1FFF) << 16)


def fan_words(fan):
    ux0, uy0, dux, duy, doff = fan
    return [(ux0 & 0xFFFF) | ((uy0 & 0xFFFF) << 16), (dux & 0xFFFF) | ((duy & 0xFFFF) << 16), doff & 0xFFFF]


# signal

class Scene:
    def __init__(self, rng, codes, projectors, elements, amplitude):
        self.codes = codes
        self.projectors = projectors
        self.elements = elements
        self.noise = rng
        self.echoes = []
        for number in range(3):
            # two echoes line up with the filter every fourth output, the third never does
            echo = {
                'delay': rng.randrange(0, 4) * 4 if number < 2 else rng.randrange(0, 4) * 4 + 2,
                'amplitude': amplitude * (1.0 - 0.25 * number),
                'rate': rng.uniform(0.02, 0.08),
                'ux': rng.uniform(-1800, 1800),
                'uy': rng.uniform(-1800, 1800),
                'phase': rng.uniform(0, 2 * math.pi),
            }
            self.echoes.append(echo)

    def sample(self, p, e, time):
        total = 0j
        rx, ry = self.elements[p][e]
        for echo in self.echoes:
            envelope = echo['amplitude'] * (0.6 + 0.4 * math.sin(echo['rate'] * time + echo['phase']))
            for k in range(model.CODES):
                px, py = self.projectors[k]
                t = ((px + rx) * echo['ux'] + (py + ry) * echo['uy']) / 4096
                chip = self.codes[k][(time - echo['delay']) % 16]
                total += envelope * (-1 if chip else 1) * cmath.exp(2j * math.pi * t / 256)
        real = int(round(total.real)) + self.noise.randrange(-48, 49)
        imag = int(round(total.imag)) + self.noise.randrange(-48, 49)
        return model.sat(real, 16), model.sat(imag, 16)


def make_lanes(scene, first_frame, count, faults, pinned=()):
    lanes = []
    for p in range(model.PARTITIONS):
        frames = []
        for j in range(count):
            time = first_frame + j
            index = time % model.SAMPLE_RANGE
            samples = [scene.sample(p, e, time) for e in range(model.ELEMENTS)]
            for partition, elements, first, last, value in pinned:
                if partition == p and (index - first) % model.SAMPLE_RANGE <= (last - first) % model.SAMPLE_RANGE:
                    for e in elements:
                        samples[e] = value
            frames.append((index, faults.get((p, index), faults.get((p, None), model.FAULT_NONE)), tuple(samples)))
        lanes.append(frames)
    return lanes


# register lists

def base_registers(channels, codes, projectors, elements, out_shift, extra=()):
    accesses = [(model.READ_BASE + 0x000, model.ID_BASE + channels)]
    accesses += list(extra)
    for k in range(model.CODES):
        taps = code_taps(codes[k])
        accesses.append((0x100 + 2 * k, taps & 0xFFFFFFFF))
        accesses.append((0x101 + 2 * k, taps >> 32))
    for n, pair in enumerate(model.XTALK_ORDER):
        accesses.append((0x108 + n, round(XTALK[pair] * (1 << 14)) & 0xFFFF))
    accesses.append((0x10E, XTALK_SHIFT))
    for k in range(model.CODES):
        accesses.append((0x110 + k, position_word(projectors[k])))
    for c in range(channels):
        for word, data in enumerate(fan_words(fans_for(channels)[c])):
            accesses.append((0x120 + 4 * c + word, data))
    for p in range(model.PARTITIONS):
        for e in range(model.ELEMENTS):
            accesses.append((0x200 + 16 * p + e, position_word(elements[p][e])))
    accesses.append((0x00B, out_shift))
    return accesses


def finish_registers(accesses):
    return accesses + [(0x00C, 1), (0x001, 1), (model.PING_ADDRESS, 0)]


def replace_access(accesses, address, data):
    return [(a, data if a == address else d) for a, d in accesses]


# output files

def hex_lines(path, width_bits, words, comments):
    digits = (width_bits + 3) // 4
    with open(path, 'w') as handle:
        for comment in comments:
            handle.write('// %s\n' % comment)
        if not words:
            words = [0]
        for word in words:
            handle.write('%0*x\n' % (digits, word))


def part_line(beam, channels):
    word = 0
    for c in range(channels):
        real, imag = beam[c]
        word |= ((real & 0xFFFFFF) << (48 * c + 24)) | ((imag & 0xFFFFFF) << (48 * c))
    return word


def package_channels():
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'atrato_pkg.sv')) as package:
        text = package.read()
    found = re.search(r'localparam\s+int\s+BEAM_CHANNELS\s*=\s*(\d+)\s*;', text)
    if not found:
        raise SystemExit('BEAM_CHANNELS not found in rtl/atrato_pkg.sv')
    return int(found.group(1))


def write_case(root, name, case, epochs, channels, seed):
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    for entry in os.listdir(directory):
        os.remove(os.path.join(directory, entry))
    header = ['generated by model/gen_cases.py (run %s, BEAM_CHANNELS %d, seed %d), do not edit'
              % (name, channels, seed)]

    lanes = case['lanes']
    meta = [len(lanes[0]), lanes[0][0][0], channels, len(case['registers']), len(case['events']), len(epochs)]
    meta += [NEVER if first is None else first for first in case['firsts']]
    for epoch in epochs:
        meta += [epoch.start, epoch.first, epoch.first, len(epoch.outputs)]
    final = epochs[-1]
    meta += [case['start_timeout'], NEVER if case.get('reset_frame') is None else case['reset_frame'],
             final.flags_set, final.flags_clear]
    meta += [NEVER if epoch.due is None else epoch.due for epoch in epochs]
    if 'trials' in case:
        meta += [case['trials'], case['sweep_first'] & 0xFFFFFFFF]
    hex_lines(os.path.join(directory, 'meta.hex'), 32, meta, header + ['see tests/cases/README.rst'])

    for p in range(model.PARTITIONS):
        words = []
        for index, fault, samples in lanes[p]:
            payload = 0
            for real, imag in samples:
                payload = (payload << 32) | ((real & 0xFFFF) << 16) | (imag & 0xFFFF)
            words.append((fault << 528) | (index << 512) | payload)
        hex_lines(os.path.join(directory, 'lane%d.hex' % p), 536, words, header + ['{fault, index, payload}'])

    registers = [(address << 32) | data for address, data in case['registers']]
    hex_lines(os.path.join(directory, 'regs.hex'), 44, registers, header + ['{addr, data}'])
    events = [(output << 44) | (address << 32) | data for output, address, data in case['events']]
    hex_lines(os.path.join(directory, 'events.hex'), 58, events, header + ['{output, addr, data}'])

    partials = []
    gains = []
    beams = []
    for epoch in epochs:
        for output in epoch.outputs:
            for p in range(model.PARTITIONS):
                for b in range(model.BEAMS):
                    partials.append(part_line(output.partials[p][b], channels))
            gains.append((output.out_shift << 16) | output.gain)
            beams += output.words
    hex_lines(os.path.join(directory, 'partials.hex'), 48 * channels, partials, header + ['per output, partition, beam'])
    hex_lines(os.path.join(directory, 'gain.hex'), 20, gains, header + ['{OUT_SHIFT, gain} per output'])
    hex_lines(os.path.join(directory, 'beams.hex'), 32, beams, header + ['beam_data per output in stream order'])


# runs

def model_fault(fault):
    # an idle inside the payload loses the frame after its index, as a check byte error does, and a lane
    # that relocks too late for the start of frame never parses it
    return {FAULT_IDLE: model.FAULT_CHECK, FAULT_RELOCK: model.FAULT_MISSING, FAULT_INDEX: model.FAULT_CHECK,
            FAULT_START_INSIDE: model.FAULT_CHECK}.get(fault, fault)


def model_lanes(lanes):
    return [[(index, model_fault(fault), samples) for index, fault, samples in frames] for frames in lanes]


def model_events(events):
    # the accesses behind a wait are taken when the earliest lane has accepted the frame, so D is its due index
    result = []
    moved_to = {}
    for output, address, data in events:
        if address == WAIT_ADDRESS:
            moved_to[output] = model.due_index(data)
            continue
        if address == STATUS_ADDRESS:
            continue
        if output in moved_to:
            assert address in (0x00C,) or 0x100 <= address <= 0x10E, 'access 0x%03x behind a wait' % address
            result.append((moved_to[output], address, data, True))
            continue
        result.append((output, address, data))
    return result


def idle_flags(lanes, flags_set, flags_clear):
    # whether an idle inside a frame counts as a code or check error is not predicted
    for p, frames in enumerate(lanes):
        if any(fault == FAULT_IDLE for _, fault, _ in frames):
            assert not any(fault == model.FAULT_CHECK for _, fault, _ in frames)
            mask = (1 << (model.CODE_ERR + p)) | (1 << (model.CHECK_ERR + p))
            flags_set &= ~(1 << (model.CHECK_ERR + p))
            flags_clear &= ~mask
    return flags_set, flags_clear


def lost_frame_flags(lanes, flags_set, flags_clear):
    # a wrong index byte and a K27.7 inside a frame are valid code groups, and only the wrong index fails
    # the check byte for certain
    for p, frames in enumerate(lanes):
        faults = {fault for _, fault, _ in frames}
        if faults & {FAULT_INDEX, FAULT_START_INSIDE}:
            assert not faults & {model.FAULT_CODE, model.FAULT_LOCK, FAULT_IDLE}
            flags_clear |= 1 << (model.CODE_ERR + p)
        if FAULT_START_INSIDE in faults and FAULT_INDEX not in faults and model.FAULT_CHECK not in faults:
            flags_set &= ~(1 << (model.CHECK_ERR + p))
    return flags_set, flags_clear


def simulate(case, channels, overruns_possible=False):
    lanes = model_lanes(case['lanes'])
    count = len(lanes[0])
    base = lanes[0][0][0]
    reset_frame = case.get('reset_frame')
    epochs = []
    if 'decisions' in case:
        # one epoch for each newest frame that a trial's start decision may have seen
        for decision in case['decisions']:
            epoch = model.run_epoch(lanes, case['firsts'], range(count), case['registers'], [], channels,
                                    decision_frame=decision)
            epoch.flags_set, epoch.flags_clear = model.expected_flags(epoch, lanes, case['firsts'], range(count))
            epochs.append(epoch)
        # a trial may end in either epoch, so its FLAGS are checked on what both predict
        for epoch in epochs:
            epoch.flags_set = epochs[0].flags_set & epochs[-1].flags_set
            epoch.flags_clear = epochs[0].flags_clear & epochs[-1].flags_clear
        return epochs
    if reset_frame is None:
        spans = [(case['firsts'], range(count))]
    else:
        reset_position = (reset_frame - base) % model.SAMPLE_RANGE
        spans = [(case['firsts'], range(reset_position - 1)),
                 ([reset_frame] * model.PARTITIONS, range(reset_position, count))]
    for number, (firsts, positions) in enumerate(spans):
        events = model_events(case['events']) if number == 0 else []
        epoch = model.run_epoch(lanes, firsts, positions, case['registers'], events, channels, overruns_possible)
        flags = model.expected_flags(epoch, lanes, firsts, positions, overruns_possible)
        epoch.flags_set, epoch.flags_clear = lost_frame_flags(case['lanes'], *idle_flags(case['lanes'], *flags))
        epochs.append(epoch)
    if case.get('flags') is not None:
        epochs[-1].flags_set, epochs[-1].flags_clear = case['flags']
    if reset_frame is not None:
        last = epochs[0].outputs[-1].m
        assert 4 * last + 3 <= reset_frame - 4, 'epoch 0 output %d may meet the reset' % last
    return epochs


def check_geometry(projectors, elements, channels):
    config = model.BeamConfig(projectors, fans_for(channels), elements)
    delays = set()
    phases = set()
    for p in range(model.PARTITIONS):
        for c in range(channels):
            for row in config.table(p, c):
                for whole, q in row:
                    delays.add(whole)
                    phases.add(q)
    assert delays == set(range(15)), 'whole delays %s' % sorted(delays)
    assert phases == set(range(64)), 'phase indices miss %s' % sorted(set(range(64)) - phases)


def choose_out_shift(outputs, gain=256, fraction=0.998):
    # smallest shift that leaves at most 1 - fraction of the words saturated at this gain
    values = []
    for output in outputs:
        for b in range(model.BEAMS):
            for c in range(len(output.partials[0][b])):
                beam = model.combine([output.partials[p][b][c] for p in range(model.PARTITIONS)],
                                     output.participating)
                values.append(max(abs(beam[0]), abs(beam[1])) * gain >> 8)
    values.sort()
    limit = values[int(len(values) * fraction)]
    shift = 0
    while (limit >> shift) > 32767:
        shift += 1
    return shift


def build_cases(channels, seed):
    rng = random.Random('%d-geometry' % seed)
    codes = make_codes(rng)
    projectors, elements = make_geometry(rng)
    check_geometry(projectors, elements, channels)

    def scene(name, amplitude=300.0):
        return Scene(random.Random('%d-%s' % (seed, name)), codes, projectors, elements, amplitude)

    def plain(name, first_frame, count, firsts, faults=None, out_shift=0, registers=None, events=(),
              reset_frame=None, start_timeout=16800, amplitude=300.0, pinned=()):
        lanes = make_lanes(scene(name, amplitude), first_frame, count, faults or {}, pinned)
        if registers is None:
            registers = finish_registers(base_registers(channels, codes, projectors, elements, out_shift))
        return {'lanes': lanes, 'firsts': firsts, 'registers': registers, 'events': list(events),
                'reset_frame': reset_frame, 'start_timeout': start_timeout}

    # the output shift of every run comes from a unit-gain pass of the workload
    trial = plain('workload', 1000, 48, [1002] * 4)
    out_shift = choose_out_shift([output for epoch in simulate(trial, channels) for output in epoch.outputs])

    cases = {}
    cases['workload'] = plain('workload', 1000, 48, [1002] * 4, out_shift=out_shift)

    # A commit in the skew window of frame 2023: lane 0 has accepted it and lane 1 has not, so D is 505
    # only if the latest due index is taken.
    skew_taps = code_taps(codes[2], rotation=6)
    skew_events = [
        (504, 0x104, skew_taps & 0xFFFFFFFF),
        (504, 0x105, skew_taps >> 32),
        (504, WAIT_ADDRESS, 2023),
        (504, 0x00C, 1),
    ]
    cases['skew'] = plain('skew', 2000, 44, [2003, 2002, 2003, 2002], out_shift=out_shift, events=skew_events)
    cases['reset_core'] = plain('reset_core', 3000, 48, [3002] * 4, out_shift=out_shift, reset_frame=3019)
    cases['reset_lane'] = plain('reset_lane', 4000, 44, [4002] * 4, out_shift=out_shift,
                                faults={(0, 4009): model.FAULT_RESET, (1, 4013): model.FAULT_RESET,
                                        (2, 4017): model.FAULT_RESET, (3, 4021): model.FAULT_RESET,
                                        (0, 4025): FAULT_RELOCK, (2, 4033): FAULT_RELOCK})
    cases['reset_reg'] = plain('reset_reg', 5000, 40, [5002] * 4, out_shift=out_shift)
    cases['reset_all'] = plain('reset_all', 6000, 48, [6002] * 4, out_shift=out_shift, reset_frame=6019)
    cases['lane_fault'] = plain('lane_fault', 65520, 44, [65522] * 4, out_shift=out_shift,
                                faults={(0, 65529): model.FAULT_START, (3, 65530): model.FAULT_LOCK,
                                        (1, 65534): model.FAULT_CHECK, (2, 1): model.FAULT_CODE,
                                        (2, 9): FAULT_IDLE})
    cases['backpressure'] = plain('backpressure', 8000, 48, [8002] * 4, out_shift=out_shift)

    # fan, projector and element writes from 2253, new taps from 2255
    new_taps = code_taps(codes[1], rotation=4)
    config_events = [
        (2252, 0x120, fan_words((-2900, 500, 92, 0, 1880))[0]),
        (2252, 0x126, fan_words(FANS[1])[2] - 300),
        (2252, 0x112, position_word((-740, -350))),
        (2252, 0x213, position_word((-380, 230))),
        (2252, 0x128, fan_words(FANS[2])[0]),
        (2252, model.READ_BASE + 0x000, model.ID_BASE + channels),
        (2252, model.READ_BASE + 0x001, 1),
        (2252, model.READ_BASE + 0x005, None),
        (2252, model.READ_BASE + 0x008, 256),
        (2252, model.READ_BASE + 0x100, 0),
        (2252, model.READ_BASE + 0x007, 0),
        (2254, 0x102, new_taps & 0xFFFFFFFF),
        (2254, 0x103, new_taps >> 32),
        (2254, 0x10A, round(0.45 * (1 << 14))),
        (2254, 0x10E, 3),
        (2254, 0x00C, 1),
        (2254, 0x100, 0x5A5A5A5A),
        (2254, model.READ_BASE + 0x004, 16800),
    ]
    cases['config'] = plain('config', 9000, 44, [9002] * 4, out_shift=out_shift, events=config_events)

    dead_registers = finish_registers(base_registers(channels, codes, projectors, elements, out_shift,
                                                     extra=[(0x004, 19950), (model.READ_BASE + 0x004, 19950)]))
    cases['dead_lane'] = plain('dead_lane', 10000, 44, [10001, 10001, None, 10001], out_shift=out_shift,
                               faults={(2, None): model.FAULT_DEAD}, registers=dead_registers,
                               start_timeout=19950)

    lost = {(2, index): model.FAULT_MISSING for index in range(11027, 11032)}
    lost[(3, 11035)] = model.FAULT_MISSING
    lost[(1, 11067)] = model.FAULT_MISSING
    cases['lost_last_frame'] = plain('lost_last_frame', 11000, 76, [11002] * 4, out_shift=out_shift, faults=lost)

    # The ramp restarts at 3004, runs through bits 8 to 14 and is clamped at GAIN_MAX from 3009. The output
    # shift goes up by one in the middle of 3006, to one below the shift that would leave 15% of the words of
    # 3007 and 3008 clipped at their largest gain, so a few of them clip and most do not.
    # Elements 2 and 13 of lane 0 hold -32768 over the 64 taps of 3016, and from 3009 the taps of code 2
    # are all ones and those of code 3 all zeros, so the filter sums of 3016 are +2^21, which saturates,
    # and -2^21, which does not. From 3015 channel 0 delays seven samples less, so that 3016 itself reads
    # those VEs of 3016 in most beams.
    gain_start = 0x0150
    gain_slope = 0x0E00
    gain_max = 0x3A55
    gain_extra = [(0x008, gain_start), (0x009, gain_slope), (0x00A, gain_max)]
    pinned = [(0, (2, 13), 4 * 3016 - 60, 4 * 3016 + 3, (-32768, -32768))]
    gain_trial = plain('gain_ramp', 12000, 44, [12002] * 4, amplitude=2600.0,
                       registers=finish_registers(replace_access(
                           base_registers(channels, codes, projectors, elements, 0), 0x10E, 0)))
    gain_shift = choose_out_shift(simulate(gain_trial, channels)[0].outputs[6:8], gain=14672, fraction=0.85) - 2
    gain_registers = base_registers(channels, codes, projectors, elements, gain_shift, extra=gain_extra)
    gain_registers = finish_registers(replace_access(gain_registers, 0x10E, 0))
    gain_events = [
        (3003, model.PING_ADDRESS, 0),
        (3003, model.READ_BASE + 0x009, gain_slope),
        (3003, model.READ_BASE + 0x00A, gain_max),
        (3006, 0x00B, gain_shift + 1),
        (3006, model.READ_BASE + 0x00B, gain_shift + 1),
        (3008, 0x10E, 7),
        (3008, 0x104, 0xFFFFFFFF),
        (3008, 0x105, 0xFFFFFFFF),
        (3008, 0x106, 0),
        (3008, 0x107, 0),
        (3008, 0x00C, 1),
        (3014, 0x122, (fans_for(channels)[0][4] - 7 * 256) & 0xFFFF),
    ]

    # From 3017 the gain is 0xFFFF and OUT_SHIFT 15. Every element except the two above holds 23170 in I
    # and Q over the taps of 3018, which lifts the Q sums of a few beams of 3017 to 3019 past 2^21, so
    # their products reach 2^37 and the top bits of the gain's carry-save rows take part.
    gain_events += [
        (3016, 0x008, 0xFFFF),
        (3016, 0x009, 0),
        (3016, 0x00A, 0xFFFF),
        (3016, 0x00B, 15),
        (3016, model.PING_ADDRESS, 0),
    ]
    high_taps = (4 * 3018 - 60, 4 * 3018 + 3)
    pinned.append((0, tuple(e for e in range(16) if e not in (2, 13)), *high_taps, (23170, 23170)))
    pinned += [(lane, tuple(range(16)), *high_taps, (23170, 23170)) for lane in (1, 2, 3)]
    cases['gain_ramp'] = plain('gain_ramp', 12000, 80, [12002] * 4, registers=gain_registers,
                               events=gain_events, amplitude=2600.0, pinned=pinned)
    high_products = [model.combine([output.partials[p][b][0] for p in range(model.PARTITIONS)],
                                   output.participating)[1] * 0xFFFF
                     for output in simulate(cases['gain_ramp'], channels)[0].outputs[16:] for b in range(model.BEAMS)]
    assert sum(product >= 1 << 37 for product in high_products) >= 3, 'gain_ramp: too few Q products reach 2^37'
    cases.update(commit_cases(plain, codes, out_shift))

    # Frame 13013 of lane 1 names 13005 in its low index byte and fails its check byte. Sample 13005 was
    # accepted and lies in the taps of outputs 3253 to 3266, of which 3253 to 3257 are checked.
    cases['lost_index'] = plain('lost_index', 13000, 32, [13002] * 4, out_shift=out_shift,
                                faults={(1, 13013): FAULT_INDEX})
    check_lost_frame(cases['lost_index'], 1, 13013)

    # In frame 14013 of lane 2 a K27.7 stands in place of a payload byte, and the two bytes after it, element
    # 6's I, name 14005, which lies in the taps of the same outputs.
    named = (2, (6,), 14013, 14013, (14005, 0))
    cases['start_in_frame'] = plain('start_in_frame', 14000, 32, [14002] * 4, out_shift=out_shift,
                                    faults={(2, 14013): FAULT_START_INSIDE}, pinned=[named])
    check_lost_frame(cases['start_in_frame'], 2, 14013)

    # The testbench adds code errors and resets in lane CODE_ERROR_LANE. The run ends after a core reset
    # with only that lane's CODE_ERR set, by the code error sent after the reset.
    cases['code_error_reset'] = plain('code_error_reset', 15000, 24, [15002] * 4, out_shift=out_shift)
    code_error = 1 << (model.CODE_ERR + CODE_ERROR_LANE)
    cases['code_error_reset']['flags'] = (code_error, 0x07FFFFFF & ~code_error)

    # Channel 0 delays seven samples less, so that many beams of a trial's only output read its own VEs,
    # and the output shift is one more, because those beams add more VEs in phase.
    trial_list = trial_registers(replace_access(base_registers(channels, codes, projectors, elements, out_shift + 1),
                                                0x122, (fans_for(channels)[0][4] - 7 * 256) & 0xFFFF))
    cases.update(trial_cases(plain, trial_list))
    return cases


# directed runs of the configuration commit

def tap_writes(codes, rotation, xtalk_scale, shift=None):
    accesses = []
    for k in range(model.CODES):
        taps = code_taps(codes[k], rotation=rotation + k)
        accesses += [(0x100 + 2 * k, taps & 0xFFFFFFFF), (0x101 + 2 * k, taps >> 32)]
    for n, pair in enumerate(model.XTALK_ORDER):
        accesses.append((0x108 + n, round(XTALK[pair] * xtalk_scale * (1 << 14)) & 0xFFFF))
    if shift is not None:
        accesses.append((0x10E, shift))
    return accesses


def at(output, accesses):
    return [(output, address, data) for address, data in accesses]


# STATUS bit 5 (commit pending) must read 0
STATUS_DONE = (STATUS_ADDRESS, 0x0020_0000)


def commit_cases(plain, codes, out_shift):
    cases = {}

    # The lanes lock on idles before the register list, whose COMMIT then has no due index, and frames
    # start at 40000, far from output 0. A second commit at 10003 must be taken, so mc is 10004.
    early_events = [(10002,) + STATUS_DONE]
    early_events += at(10003, tap_writes(codes, 5, -0.6) + [(0x00C, 1)])
    cases['commit_early'] = plain('commit_early', 40000, 36, [40000] * 4, out_shift=out_shift,
                                  events=early_events)

    # Lane 1 is held in reset over frames 14008 to 14019. The commit at 3502 completes without it, then
    # other taps are written without a commit, and lane 1 comes back at 14020 with the committed set.
    held = {(1, index): FAULT_HELD for index in range(14008, 14020)}
    unlocked_events = at(3502, tap_writes(codes, 5, -0.6, shift=2) + [(0x00C, 1)])
    unlocked_events += [(3504,) + STATUS_DONE] + at(3504, tap_writes(codes, 9, 0.5))
    cases['commit_unlocked'] = plain('commit_unlocked', 14000, 40, [14002] * 4, out_shift=out_shift,
                                     faults=held, events=unlocked_events)

    # Lane 2 fails the check byte of frames 15016 to 15018, so it never runs 3754 = mc1 before its reset,
    # held over 15019 and 15020. The second commit (mc2 = 3755) reaches it in reset, and its first run
    # after relock, at frame 15021, is for 3754 with the first commit's taps.
    relock = {(2, index): model.FAULT_CHECK for index in range(15016, 15019)}
    relock.update({(2, index): FAULT_HELD for index in (15019, 15020)})
    relock_events = at(3753, tap_writes(codes, 5, -0.6) + [(0x00C, 1)])
    relock_events += [(3754,) + STATUS_DONE] + at(3754, tap_writes(codes, 9, 0.5, shift=0) + [(0x00C, 1)])
    cases['commit_relock'] = plain('commit_relock', 15000, 40, [15002] * 4, out_shift=out_shift,
                                   faults=relock, events=relock_events)

    # Lane 0 leads by 16 code groups. The commit at 4002 gives mc1 = 4003, and a second one right after
    # lane 0 has accepted 16015 meets the first still pending, so it is dropped.
    skew_events = at(4002, tap_writes(codes, 5, -0.6) + [(0x00C, 1), (WAIT_ADDRESS, 16015), (0x00C, 1)])
    cases['commit_skew'] = plain('commit_skew', 16000, 40, [16002] * 4, out_shift=out_shift,
                                 events=skew_events)
    return cases


def check_lost_frame(case, lane, index):
    # the slot named by the faulty frame holds frame index - 8, accepted, and in the taps of an output that
    # the lost frame does not complete
    frames = {frame[0]: frame for frame in case['lanes'][lane]}
    fault = frames[index][1]
    named = index - 8
    if fault == FAULT_INDEX:
        assert index & 0xFF >= 8, 'the low index byte of frame %d would borrow' % index
    else:
        element = (FAULT_START_INSIDE_POSITION - 3 + 1) // 4
        assert frames[index][2][element][0] & 0xFFFF == named
    assert index % 4 == 1 and frames[named][1] == model.FAULT_NONE
    assert model.sample_at_or_after(named, max(case['firsts']))
    assert 4 * ((index - 1) // 4) - 60 <= named


# runs of several core reset trials

def trial_registers(accesses):
    # Taps, coefficients, OUT_SHIFT and RUN come first and the positions and fans after the COMMIT, so
    # that the COMMIT falls early after a core reset. The marker is where a run places its COMMIT.
    filters = [access for access in accesses if 0x100 <= access[0] <= 0x10E]
    rest = [access for access in accesses
            if access not in filters and access[0] not in (model.READ_BASE + 0x000, 0x00B)]
    out_shift = [access for access in accesses if access[0] == 0x00B]
    return filters + out_shift + [(0x001, 1), (TRIAL_ADDRESS, 0), (0x00C, 1)] + rest + [(model.PING_ADDRESS, 0)]


def trial_cases(plain, registers):
    cases = {}

    # Lane 0 takes 50002 first, lanes 1 and 2 take s = 50004, lane 3 stays in reset. The time-out
    # expires from 12 cycles before to 4 cycles after partition 0 accepts 50007, the last frame of
    # output 12501. A decision ahead of that frame gives m0 = 12501, one after it m0 = 12502.
    cases['start_timeout'] = plain('start_timeout', 50001, 11, [50002, 50004, 50004, None], registers=registers)
    cases['start_timeout'].update(decisions=[50006, 50007], trials=17, sweep_first=-12)

    # Lane 2 leads by 16 code groups. A core reset inside its frame 59999, then the COMMIT requested 50 to
    # 74 core cycles after its check byte of 60000 leaves the pins. Every partition loads the new set at
    # m0 = 15000.
    cases['commit_reset'] = plain('commit_reset', 59999, 5, [60000] * 4, registers=registers)
    cases['commit_reset'].update(trials=25, sweep_first=50)
    return cases


def fill_reads(case, channels):
    # the START value of a read-back is known only once the start is decided
    pending = [n for n, event in enumerate(case['events']) if event[2] is None]
    if not pending:
        return
    probe = dict(case)
    probe['events'] = [event for event in case['events'] if event[2] is not None]
    epoch = simulate(probe, channels)[0]
    for n in pending:
        output, address, _ = case['events'][n]
        assert address == model.READ_BASE + 0x005
        case['events'][n] = (output, address, epoch.start | (epoch.first << 16))


def main():
    parser = argparse.ArgumentParser(description='write the test cases of the top-level testbench')
    parser.add_argument('--channels', type=int, default=package_channels(), choices=(1, 2, 3))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--only', nargs='*', help='runs to write, all by default')
    parser.add_argument('--output', default=CASES_DIR, help='directory of the case directories')
    arguments = parser.parse_args()

    cases = build_cases(arguments.channels, arguments.seed)
    for name, case in cases.items():
        if arguments.only and name not in arguments.only:
            continue
        fill_reads(case, arguments.channels)
        epochs = simulate(case, arguments.channels, overruns_possible=(name == 'backpressure'))
        write_case(arguments.output, name, case, epochs, arguments.channels, arguments.seed)
        summary = ', '.join('s %d m0 %d D %s outputs %d' % (epoch.start, epoch.first, epoch.due, len(epoch.outputs))
                            for epoch in epochs)
        print('%-16s %s, set 0x%07x clear 0x%07x' % (name, summary, epochs[-1].flags_set, epochs[-1].flags_clear))


if __name__ == '__main__':
    main()
