import math

PARTITIONS = 4
ELEMENTS = 16
CODES = 4
VES = 64
BEAMS = 64
TAPS = 64
RAW_SLOTS = 64
VE_SLOTS = 16
SAMPLE_RANGE = 1 << 16
OUTPUT_RANGE = 1 << 14
FRAME_CYCLES = 2100

READ_BASE = 0x800
PING_ADDRESS = 0xFFF
ID_BASE = 0x42460000

# fault codes of the lane files
FAULT_NONE = 0
FAULT_START = 1
FAULT_CHECK = 2
FAULT_CODE = 3
FAULT_LOCK = 4
FAULT_MISSING = 5
FAULT_RESET = 6
FAULT_DEAD = 7
FAULT_HELD = 10
INDEX_PARSED = (FAULT_CHECK, FAULT_CODE, FAULT_RESET)

# flag groups of FLAGS
CODE_ERR = 0
CHECK_ERR = 4
OVERFLOW = 8
UNDERFLOW = 12
LATE = 16
VE_SAT = 20
OVERRUN_BIT = 1 << 24
OUT_SAT_BIT = 1 << 25
CFG_DROPPED_BIT = 1 << 26


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sample_at_or_after(a, b):
    return (a - b) % SAMPLE_RANGE < SAMPLE_RANGE // 2


def output_at_or_after(a, b):
    return (a - b) % OUTPUT_RANGE < OUTPUT_RANGE // 2


def output_add(m, n):
    return (m + n) % OUTPUT_RANGE


def due_index(frame):
    return ((frame - 3) % SAMPLE_RANGE) >> 2


def first_output(start):
    return ((start + 3) >> 2) % OUTPUT_RANGE


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def phase_table():
    cosines = []
    sines = []
    for q in range(64):
        for value, column in ((2047 * math.cos(2 * math.pi * q / 64), cosines),
                              (2047 * math.sin(2 * math.pi * q / 64), sines)):
            # a value this close to a half would make the rounding depend on the libm
            assert abs(abs(value) % 1 - 0.5) > 1e-6
            column.append(round_away(value))
    return cosines, sines


COS_TABLE, SIN_TABLE = phase_table()


# datapath steps

def tap_sign(taps, n):
    return -1 if (taps >> n) & 1 else 1


def matched_filter(code_taps, history):
    # history[n] is the complex sample 4m+3-n of one element, as (I, Q)
    results = []
    for taps in code_taps:
        real = 0
        imag = 0
        for n in range(TAPS):
            sample = history[n]
            if tap_sign(taps, n) > 0:
                real += sample[0]
                imag += sample[1]
            else:
                real -= sample[0]
                imag -= sample[1]
        results.append((sat(real, 22), sat(imag, 22)))
    return results


def cross_talk(filtered, coefficients):
    corrected = [filtered[0]]
    for k in range(1, CODES):
        pair = []
        for part in range(2):
            total = filtered[k][part] << 14
            for j in range(k):
                total -= coefficients[(k, j)] * corrected[j][part]
            pair.append(sat((total + (1 << 13)) >> 14, 24))
        corrected.append(tuple(pair))
    return corrected


def ve_value(value, shift):
    shift = min(shift, 6)
    rounding = 1 << (shift - 1) if shift else 0
    shifted = (value + rounding) >> shift
    clipped = sat(shifted, 16)
    return clipped, clipped != shifted


def delay_phase(x, y, ux, uy, doff):
    t = wrap(((x * ux + y * uy) >> 12) + doff, 20)
    if t < 0:
        whole = 0
    elif t >= 14 * 256:
        whole = 14
    else:
        whole = t >> 8
    return whole, (t >> 2) & 63


def rotate(sample, q):
    i, q_part = sample
    cosine = COS_TABLE[q]
    sine = SIN_TABLE[q]
    real = (i * cosine + q_part * sine + 1024) >> 11
    imag = (q_part * cosine - i * sine + 1024) >> 11
    return real, imag


def combine(partials, participating):
    # partials[p] is the (I, Q) of one channel and beam from partition p
    real = 0
    imag = 0
    for p, partial in enumerate(partials):
        if participating[p]:
            real += partial[0]
            imag += partial[1]
    return real, imag


def gain_word(value, gain, out_shift):
    shifted = (value * gain + (1 << (7 + out_shift))) >> (8 + out_shift)
    clipped = sat(shifted, 16)
    return clipped, clipped != shifted


def beam_word(beam, gain, out_shift):
    real, real_clipped = gain_word(beam[0], gain, out_shift)
    imag, imag_clipped = gain_word(beam[1], gain, out_shift)
    word = ((real & 0xFFFF) << 16) | (imag & 0xFFFF)
    return word, real_clipped or imag_clipped


# configuration

class TapConfig:
    def __init__(self, taps, coefficients, shift):
        self.taps = tuple(taps)
        self.coefficients = dict(coefficients)
        self.shift = shift


class BeamConfig:
    def __init__(self, projectors, fans, elements):
        self.projectors = [tuple(entry) for entry in projectors]
        self.fans = [tuple(entry) for entry in fans]
        self.elements = [[tuple(entry) for entry in row] for row in elements]
        self._tables = {}

    def table(self, p, c):
        # (whole delay, phase index) of every beam and VE of partition p, channel c
        key = (p, c)
        if key not in self._tables:
            ux0, uy0, dux, duy, doff = self.fans[c]
            rows = []
            for b in range(BEAMS):
                ux = wrap(ux0 + b * dux, 16)
                uy = wrap(uy0 + b * duy, 16)
                row = []
                for v in range(VES):
                    px, py = self.projectors[v & 3]
                    rx, ry = self.elements[p][v >> 2]
                    row.append(delay_phase(px + rx, py + ry, ux, uy, doff))
                rows.append(row)
            self._tables[key] = rows
        return self._tables[key]


XTALK_ORDER = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))


class Registers:
    def __init__(self, channels):
        self.channels = channels
        self.control = 0
        self.start_timeout = 16800
        self.start = 0
        self.gain_start = 256
        self.gain_slope = 0
        self.gain_max = 0xFFFF
        self.out_shift = 0
        self.flags = 0
        self.taps = [0] * 8
        self.xtalk = [0] * 6
        self.xtalk_shift = 0
        self.projectors = [0] * 4
        self.fans = [[0, 0, 0] for _ in range(3)]
        self.elements = [[0] * ELEMENTS for _ in range(PARTITIONS)]
        self.commit_pending = False

    def write(self, address, data):
        if address == 0x001:
            self.control = data & 1
        elif address == 0x003:
            self.flags &= ~data
        elif address == 0x004:
            self.start_timeout = data & 0xFFFFF
        elif address == 0x008:
            self.gain_start = data & 0xFFFF
        elif address == 0x009:
            self.gain_slope = data & 0xFFFF
        elif address == 0x00A:
            self.gain_max = data & 0xFFFF
        elif address == 0x00B:
            self.out_shift = data & 0xF
        elif address == 0x00C:
            if self.commit_pending:
                self.flags |= CFG_DROPPED_BIT
                return 'dropped'
            return 'commit'
        elif 0x100 <= address <= 0x10E:
            if self.commit_pending:
                self.flags |= CFG_DROPPED_BIT
                return 'dropped'
            if address < 0x108:
                self.taps[address - 0x100] = data
            elif address < 0x10E:
                self.xtalk[address - 0x108] = data & 0xFFFF
            else:
                self.xtalk_shift = data & 7
        elif 0x110 <= address <= 0x113:
            self.projectors[address - 0x110] = data
        elif 0x120 <= address <= 0x12B:
            channel = (address - 0x120) >> 2
            word = (address - 0x120) & 3
            if word < 3 and channel < self.channels:
                self.fans[channel][word] = data
        elif 0x200 <= address <= 0x23F:
            self.elements[(address - 0x200) >> 4][address & 15] = data
        return None

    def read(self, address):
        if address == 0x000:
            return ID_BASE + self.channels
        if address == 0x001:
            return self.control
        if address == 0x004:
            return self.start_timeout
        if address == 0x005:
            return self.start
        if address == 0x008:
            return self.gain_start
        if address == 0x009:
            return self.gain_slope
        if address == 0x00A:
            return self.gain_max
        if address == 0x00B:
            return self.out_shift
        if address in (0x002, 0x003, 0x006) or 0x010 <= address <= 0x013:
            raise ValueError('register 0x%03x depends on timing' % address)
        return 0

    def tap_config(self):
        code_taps = [self.taps[2 * k] | (self.taps[2 * k + 1] << 32) for k in range(CODES)]
        coefficients = {pair: wrap(self.xtalk[n], 16) for n, pair in enumerate(XTALK_ORDER)}
        return TapConfig(code_taps, coefficients, self.xtalk_shift)

    def beam_config(self):
        def position(word):
            return wrap(word, 13), wrap(word >> 16, 13)

        projectors = [position(word) for word in self.projectors]
        fans = []
        for c in range(3):
            u0, du, doff = self.fans[c]
            fans.append((wrap(u0, 16), wrap(u0 >> 16, 16), wrap(du, 16), wrap(du >> 16, 16), wrap(doff, 16)))
        elements = [[position(word) for word in row] for row in self.elements]
        return BeamConfig(projectors, fans, elements)


# partition state

class RawHistory:
    def __init__(self):
        self.tags = [None] * RAW_SLOTS
        self.samples = [None] * RAW_SLOTS

    def open(self, index):
        self.tags[index & 63] = None

    def accept(self, index, samples):
        self.tags[index & 63] = index
        self.samples[index & 63] = samples

    def read(self, index, element):
        if self.tags[index & 63] != index:
            return (0, 0)
        return self.samples[index & 63][element]


class VEStore:
    def __init__(self):
        self.tags = [None] * VE_SLOTS
        self.words = [None] * VE_SLOTS

    def write(self, m, words):
        self.tags[m & 15] = m
        self.words[m & 15] = words

    def read(self, m):
        if self.tags[m & 15] != m:
            return None
        return self.words[m & 15]


class Partition:
    def __init__(self, number):
        self.number = number
        self.raw = RawHistory()
        self.store = VEStore()
        self.next_output = None
        self.newest = None
        self.newest_frame = {}
        self.due = None
        self.ve_saturated = []
        self.ve_peak = 0

    def frame(self, index, fault, samples, time, tap_config_for, start):
        if fault == FAULT_HELD:
            fault = FAULT_MISSING
        if fault in INDEX_PARSED:
            self.raw.open(index)
        if fault != FAULT_NONE:
            return
        if self.next_output is None:
            self.next_output = (index >> 2) % OUTPUT_RANGE
        self.raw.open(index)
        self.raw.accept(index, samples)
        self.due = due_index(index)
        if output_at_or_after(self.due, self.next_output):
            self.filter(self.due, tap_config_for(self.due), start)
            self.next_output = output_add(self.due, 1)
            self.newest = self.due
            self.newest_frame[self.due] = time

    def reached(self, m):
        times = [time for output, time in self.newest_frame.items() if output_at_or_after(output, m)]
        return min(times) if times else None

    def filter(self, m, config, start):
        zero_before = None
        if start is not None:
            common, first = start
            if output_at_or_after(m, first) and not output_at_or_after(m, output_add(first, 16)):
                zero_before = common
        words = [None] * VES
        for e in range(ELEMENTS):
            history = []
            for n in range(TAPS):
                index = (4 * m + 3 - n) % SAMPLE_RANGE
                if zero_before is not None and not sample_at_or_after(index, zero_before):
                    history.append((0, 0))
                else:
                    history.append(self.raw.read(index, e))
            filtered = matched_filter(config.taps, history)
            corrected = cross_talk(filtered, config.coefficients)
            for k in range(CODES):
                pair = []
                for part in range(2):
                    value, clipped = ve_value(corrected[k][part], config.shift)
                    self.ve_peak = max(self.ve_peak, abs(corrected[k][part]) >> min(config.shift, 6))
                    if clipped:
                        self.ve_saturated.append(m)
                    pair.append(value)
                words[4 * e + k] = tuple(pair)
        self.store.write(m, words)

    def ve(self, j, m, first):
        # VE samples before m0 read as zero during the first 16 outputs
        if output_at_or_after(m, first) and not output_at_or_after(m, output_add(first, 16)):
            if not output_at_or_after(j, first):
                return None
        return self.store.read(j)

    def partial(self, m, first, config, channels):
        beams = []
        for b in range(BEAMS):
            beam = []
            for c in range(channels):
                row = config.table(self.number, c)[b]
                real = 0
                imag = 0
                for v in range(VES):
                    whole, q = row[v]
                    j = (m - whole) % OUTPUT_RANGE
                    words = self.ve(j, m, first)
                    if words is None:
                        continue
                    rotated = rotate(words[v], q)
                    real += rotated[0]
                    imag += rotated[1]
                assert -(1 << 23) <= real < (1 << 23) and -(1 << 23) <= imag < (1 << 23)
                beam.append((real, imag))
            beams.append(beam)
        return beams


# run simulation

class Epoch:
    def __init__(self):
        self.start = None
        self.first = None
        self.due = None
        self.outputs = []
        self.reads = []
        self.flags_set = 0
        self.flags_clear = 0


class Output:
    def __init__(self, m):
        self.m = m
        self.participating = None
        self.partials = None
        self.gain = None
        self.out_shift = None
        self.words = []
        self.saturated = False


def latest_index(indices):
    latest = indices[0]
    for index in indices[1:]:
        if sample_at_or_after(index, latest):
            latest = index
    return latest


def run_epoch(lanes, firsts, positions, registers_list, events, channels, overruns_possible=False,
              decision_frame=None):
    # lanes[p] is a list of (index, fault, samples); positions is the range of list positions
    registers = Registers(channels)
    tap_configs = []
    gain_register = registers.gain_start
    for address, data in registers_list:
        if address == PING_ADDRESS:
            gain_register = registers.gain_start
        elif address >= READ_BASE:
            pass
        elif registers.write(address, data) == 'commit':
            tap_configs = [(None, registers.tap_config())]
    if not tap_configs:
        tap_configs = [(None, registers.tap_config())]
    beam_shadow = registers.beam_config()

    def tap_config_for(m):
        chosen = tap_configs[0][1]
        for commit_output, config in tap_configs[1:]:
            if output_at_or_after(m, commit_output):
                chosen = config
        return chosen

    epoch = Epoch()
    locked = [first is not None for first in firsts]
    base = lanes[0][0][0]
    first_positions = [None if first is None else (first - base) % SAMPLE_RANGE for first in firsts]

    # start decision
    reported = [first for first in firsts if first is not None]
    common = latest_index(reported)
    if decision_frame is not None:
        # the run fixes the newest frame accepted at the decision
        assert all(sample_at_or_after(decision_frame, index) for index in reported)
    elif all(locked):
        decision_frame = common
    else:
        timeout = registers.start_timeout
        margin = timeout % FRAME_CYCLES
        assert 300 <= margin <= FRAME_CYCLES - 300, 'start timeout too close to a frame acceptance'
        earliest = reported[0]
        for index in reported:
            if sample_at_or_after(earliest, index):
                earliest = index
        decision_frame = (earliest + timeout // FRAME_CYCLES) % SAMPLE_RANGE
        assert all(sample_at_or_after(decision_frame, index) for index in reported)
    latest_due = None
    for p in range(PARTITIONS):
        if not locked[p]:
            continue
        newest = (decision_frame - base) % SAMPLE_RANGE
        for position in range(newest, first_positions[p] - 1, -1):
            if lanes[p][position][1] == FAULT_NONE:
                due = due_index(lanes[p][position][0])
                if latest_due is None or output_at_or_after(due, latest_due):
                    latest_due = due
                break
    first = first_output(common)
    if latest_due is not None and not output_at_or_after(first, output_add(latest_due, 1)):
        first = output_add(latest_due, 1)
    epoch.start = common
    epoch.first = first
    epoch.due = latest_due
    registers.start = common | (first << 16)

    partitions = [Partition(p) for p in range(PARTITIONS)]
    late_lanes = set()
    next_start = first
    decided = False
    beam_active = beam_shadow
    events_by_output = {}
    early_by_output = {}
    for event in events:
        output, address, data = event[:3]
        if len(event) > 3 and event[3]:
            early_by_output.setdefault(output, []).append((address, data))
        else:
            events_by_output.setdefault(output, []).append((address, data))
    pending_output = None

    def apply_write(m, address, data):
        nonlocal pending_output
        if registers.write(address, data) == 'commit':
            tap_configs.append((output_add(m, 1), registers.tap_config()))
            registers.commit_pending = True
            pending_output = output_add(m, 1)

    for position in positions:
        for p in range(PARTITIONS):
            if not locked[p] or position < first_positions[p]:
                continue
            index, fault, samples = lanes[p][position]
            partitions[p].frame(index, fault, samples, position, tap_config_for, (common, first))
        if position >= (decision_frame - base) % SAMPLE_RANGE:
            decided = True
        if not decided or not registers.control:
            continue

        locked_now = [locked[p] and position >= first_positions[p] and lanes[p][position][1] != FAULT_HELD
                      for p in range(PARTITIONS)]
        while True:
            m = next_start
            ready, late = start_condition(partitions, locked_now, m)
            if ready is None:
                break

            # accesses behind a wait for a frame of due index m fall before output m starts, while an
            # earlier commit may still be pending
            for address, data in early_by_output.get(m, []):
                apply_write(m, address, data)
            if pending_output is not None and output_at_or_after(m, pending_output):
                registers.commit_pending = False
                pending_output = None
            check_start(partitions, ready, m, locked_now, overruns_possible)
            late_lanes.update(late)

            beam_active = beam_shadow
            output = Output(m)
            output.participating = [p in ready for p in range(PARTITIONS)]
            output.gain = gain_register
            output.out_shift = registers.out_shift
            gain_register = min(gain_register + registers.gain_slope, registers.gain_max)
            output.partials = []
            for p in range(PARTITIONS):
                if p in ready:
                    output.partials.append(partitions[p].partial(m, first, beam_active, channels))
                else:
                    output.partials.append([[(0, 0)] * channels for _ in range(BEAMS)])
            for b in range(BEAMS):
                for c in range(channels):
                    beam = combine([output.partials[p][b][c] for p in range(PARTITIONS)], output.participating)
                    word, clipped = beam_word(beam, output.gain, output.out_shift)
                    output.words.append(word)
                    output.saturated |= clipped
            epoch.outputs.append(output)

            # accesses made on the first word of output m
            for address, data in events_by_output.get(m, []):
                if address == PING_ADDRESS:
                    gain_register = registers.gain_start
                elif address >= READ_BASE:
                    expected = registers.read(address - READ_BASE)
                    assert expected == data, 'read of 0x%03x gives 0x%x' % (address - READ_BASE, expected)
                    epoch.reads.append((m, address - READ_BASE, data))
                else:
                    apply_write(m, address, data)
                    beam_shadow = registers.beam_config()
            next_start = output_add(m, 1)

    epoch.partitions = partitions
    epoch.late_lanes = late_lanes
    epoch.registers = registers
    return epoch


def start_condition(partitions, locked, m):
    newest = [partitions[p].newest if locked[p] else None for p in range(PARTITIONS)]
    ahead = any(value is not None and output_at_or_after(value, output_add(m, 1)) for value in newest)
    ready = []
    late = []
    for p in range(PARTITIONS):
        if not locked[p]:
            continue
        if newest[p] is not None and output_at_or_after(newest[p], m):
            ready.append(p)
        elif ahead:
            late.append(p)
        else:
            return None, None
    if not ready:
        return None, None
    return ready, late


def check_start(partitions, ready, m, locked, overruns_possible):
    if not overruns_possible:
        for p in range(PARTITIONS):
            newest = partitions[p].newest
            if locked[p] and newest is not None:
                assert not output_at_or_after(newest, output_add(m, 2)), 'output %d would be overrun' % m

    # a partition that became current in the same frame in which another reached m+1
    # could be taken as late or not, depending on lane skew
    ahead = [partitions[q].reached(output_add(m, 1)) for q in range(PARTITIONS) if locked[q]]
    ahead = [time for time in ahead if time is not None]
    if ahead:
        trigger = min(ahead)
        for p in ready:
            assert partitions[p].reached(m) != trigger, 'late decision of output %d depends on skew' % m


def expected_flags(epoch, lanes, firsts, positions, overruns_possible=False):
    flags_set = 0
    flags_clear = 0
    base = lanes[0][0][0]
    for p in range(PARTITIONS):
        faults = set()
        if firsts[p] is None:
            faults.add(FAULT_DEAD)
        else:
            first_position = (firsts[p] - base) % SAMPLE_RANGE
            faults = {lanes[p][position][1] for position in positions if position >= first_position}
        if faults & {FAULT_CODE, FAULT_LOCK}:
            flags_set |= 1 << (CODE_ERR + p)
        if FAULT_CHECK in faults:
            flags_set |= 1 << (CHECK_ERR + p)
        if faults <= {FAULT_NONE, FAULT_MISSING, FAULT_DEAD, FAULT_HELD}:
            flags_clear |= (1 << (CODE_ERR + p)) | (1 << (CHECK_ERR + p))
        flags_clear |= 1 << (OVERFLOW + p)
        if not faults & {FAULT_LOCK, FAULT_RESET}:
            flags_clear |= 1 << (UNDERFLOW + p)
        if p in epoch.late_lanes:
            flags_set |= 1 << (LATE + p)
        else:
            flags_clear |= 1 << (LATE + p)

        # VE samples before m0 may be filtered from a partly zeroed history, so only clear a flag with margin
        partition = epoch.partitions[p]
        if any(output_at_or_after(m, epoch.first) for m in partition.ve_saturated):
            flags_set |= 1 << (VE_SAT + p)
        elif not partition.ve_saturated and partition.ve_peak < (1 << 14):
            flags_clear |= 1 << (VE_SAT + p)

    saturated = any(output.saturated for output in epoch.outputs)
    if saturated and not overruns_possible:
        flags_set |= OUT_SAT_BIT
    if not saturated:
        flags_clear |= OUT_SAT_BIT
    if not overruns_possible:
        flags_clear |= OVERRUN_BIT
    if epoch.registers.flags & CFG_DROPPED_BIT:
        flags_set |= CFG_DROPPED_BIT
    else:
        flags_clear |= CFG_DROPPED_BIT
    return flags_set, flags_clear
