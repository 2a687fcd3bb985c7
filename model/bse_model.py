# ==============================================================================
# bse_model.py    Bit-exact reference model of the emulation engine
# ==============================================================================

from collections import namedtuple


# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

LANES         = 6
SLOTS         = 64
STRINGS_MAX   = 4
WORDS         = 256
CURVE_BASE    = 128
BREAKPOINTS   = 32
BINS          = 4
SECOND_MASK   = (1 << 44) - 1
HOST_KQ_MASK  = ((1 << 62) - 1) & ~((1 << 44) - 1)
MASK64        = (1 << 64) - 1


# ------------------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------------------

def rnd(x, s):
    """Round x / 2^s to nearest, ties away from zero."""
    if s == 0:
        return x
    half = 1 << (s - 1)
    if x >= 0:
        return (x + half) >> s
    return -((-x + half) >> s)


def sat(x, n):
    """Clamp to signed n bits."""
    top = (1 << (n - 1)) - 1
    bottom = -(1 << (n - 1))
    return top if x > top else bottom if x < bottom else x


def satu(x, n):
    """Clamp to unsigned n bits."""
    top = (1 << n) - 1
    return top if x > top else 0 if x < 0 else x


def signed(x, n):
    """Read the low n bits of x as two's complement."""
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


def field(x, low, width):
    return (x >> low) & ((1 << width) - 1)


def floor16(x):
    return x >> 16


def bitreverse16(x):
    x &= 0xFFFF
    result = 0
    for bit in range(16):
        result |= ((x >> bit) & 1) << (15 - bit)
    return result


# ------------------------------------------------------------------------------
# Global coefficients
# ------------------------------------------------------------------------------

class Config:
    """Decoded coefficient registers as the lanes see them."""

    def __init__(self, **values):
        self.ambient = 0
        self.rc_factor = 0
        self.rc_shift = 0
        self.hyst_rate = 0
        self.hyst_shift = 0
        self.heat_coef = 0
        self.heat_shift = 0
        self.cool_coef = 0
        self.cool_shift = 0
        self.couple_coef = 0
        self.couple_shift = 0
        self.charge_shift = 0
        self.bleed = 0
        self.th0 = 0
        self.th1 = 0
        self.th2 = 0
        for name, value in values.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)


# ------------------------------------------------------------------------------
# Word packing
# ------------------------------------------------------------------------------

def pack_state(charge, vrc):
    return (charge & ((1 << 40) - 1)) | ((vrc & 0xFFFFFF) << 40)


def pack_second(hyst, temperature, kq, string):
    return ((hyst & 0xFFFFF)
            | ((temperature & 0xFFFFFF) << 20)
            | ((kq & 0xFFFF) << 44)
            | ((string & 3) << 60))


def pack_curve(ocv, r0, r1, h):
    return (ocv & 0xFFFF) | ((r0 & 0xFFFF) << 16) | ((r1 & 0xFFFF) << 32) | ((h & 0xFFFF) << 48)


def unpack_state(word):
    return field(word, 0, 40), signed(word >> 40, 24)


def unpack_second(word):
    return (signed(word, 20), signed(word >> 20, 24), field(word, 44, 16), field(word, 60, 2))


def t16(second):
    """Temperature at 1/256 C as exchanged between lanes."""
    return signed(second >> 20, 24) >> 8


def curve_addresses(state, second, config):
    charge, _ = unpack_state(state)
    _, temperature, _, _ = unpack_second(second)
    q28 = charge >> 12
    k = q28 >> 23
    t12 = temperature >> 12
    bin_index = (t12 >= config.th0) + (t12 >= config.th1) + (t12 >= config.th2)
    low = CURVE_BASE + BREAKPOINTS * bin_index + k
    high = CURVE_BASE + BREAKPOINTS * bin_index + min(k + 1, BREAKPOINTS - 1)
    return low, high


# ------------------------------------------------------------------------------
# Cell update
# ------------------------------------------------------------------------------

CellResult = namedtuple("CellResult", "state second voltage r0 string")


def cell_update(state, second, memory, currents, bleed_on, left_t16, right_t16, dither, config,
                trace=None):
    """One cell of one step.

    memory is the lane image (curve words at 128..255), currents the four
    string currents of the lane copy. The returned second word keeps the old
    kq, string and reserved bits, as the engine writes only bits 43:0.
    """
    charge, vrc = unpack_state(state)
    hyst, temperature, kq, string = unpack_second(second)
    d = dither

    # cell current
    current = sat(currents[string] + (config.bleed if bleed_on else 0), 24)
    magnitude = min(abs(current), (1 << 23) - 1)

    # lookup
    q28 = charge >> 12
    fraction = (q28 >> 11) & 0xFFF
    low_address, high_address = curve_addresses(state, second, config)
    low = memory[low_address]
    high = memory[high_address]

    # interpolation
    values = []
    for position in range(4):
        low_value = field(low, 16 * position, 16)
        difference = field(high, 16 * position, 16) - low_value
        values.append(satu(low_value + rnd(difference * fraction, 12), 16))
    ocv, r0, r1, bound = values

    # charge
    e_charge = rnd(current * kq, config.charge_shift)
    charge_next = satu(charge - floor16(e_charge + d), 40)

    # RC branch
    target_vrc = sat(rnd(current * r1, 12), 24)
    e_vrc = rnd((target_vrc - vrc) * config.rc_factor, config.rc_shift)
    vrc_next = sat(vrc + floor16(e_vrc + d), 24)

    # hysteresis
    rate = min(1 << 23, rnd(magnitude * config.hyst_rate, config.hyst_shift))
    if current > 0:
        target_hyst = -(bound * 16)
    elif current < 0:
        target_hyst = bound * 16
    else:
        target_hyst = hyst
    e_hyst = rnd(rate * sat(target_hyst - hyst, 17), 7)
    hyst_next = sat(hyst + floor16(e_hyst + d), 20)

    # terminal voltage
    drop = rnd(current * r0, 20)
    voltage = satu(ocv + (hyst >> 4) - (vrc_next >> 8) - drop, 16)

    # temperature
    power = sat(rnd(current * sat(drop, 17), 12), 25)
    e_heat = rnd(power * config.heat_coef, config.heat_shift)
    own_t16 = temperature >> 8
    e_cool = rnd(sat(own_t16 - config.ambient * 16, 17) * config.cool_coef, config.cool_shift)
    e_couple = rnd(sat(left_t16 + right_t16 - 2 * own_t16, 17) * config.couple_coef,
                   config.couple_shift)
    temperature_next = sat(temperature + floor16(e_heat - e_cool + e_couple + d), 24)

    if trace is not None:
        trace.update(current=current, magnitude=magnitude, low_address=low_address,
                     high_address=high_address, fraction=fraction, ocv=ocv, r0=r0, r1=r1,
                     bound=bound, e_charge=e_charge, target_vrc=target_vrc, e_vrc=e_vrc,
                     rate=rate, target_hyst=target_hyst, e_hyst=e_hyst, drop=drop,
                     power=power, e_heat=e_heat, e_cool=e_cool, e_couple=e_couple)

    state_next = pack_state(charge_next, vrc_next)
    second_next = (second & ~SECOND_MASK & MASK64) | (pack_second(hyst_next, temperature_next, 0, 0)
                                                       & SECOND_MASK)
    return CellResult(state_next, second_next, voltage, r0, string)


# ------------------------------------------------------------------------------
# String solver
# ------------------------------------------------------------------------------

def solve(vsum, rsum, iprev, iload, strings):
    """Split the load current between the active strings.

    Returns the four string currents and the four active flags.
    """
    count = min(strings, STRINGS_MAX)
    resistance = [min(value, (1 << 24) - 1) for value in rsum]
    voltage = [min(value, (1 << 24) - 1) for value in vsum]
    active = [s < count and resistance[s] != 0 for s in range(STRINGS_MAX)]
    if not any(active):
        return [0] * STRINGS_MAX, active

    conductance = [min((1 << 32) - 1, (1 << 40) // resistance[s]) if active[s] else 0
                   for s in range(STRINGS_MAX)]
    source = [voltage[s] + rnd(iprev[s] * resistance[s], 20) for s in range(STRINGS_MAX)]
    numerator = sum(source[s] * conductance[s] for s in range(STRINGS_MAX) if active[s])
    numerator -= iload << 20
    denominator = sum(conductance)

    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    bus = sat(quotient if numerator >= 0 else -quotient, 32)

    currents = [sat(rnd((source[s] - bus) * conductance[s], 20), 24) if active[s] else 0
                for s in range(STRINGS_MAX)]
    return currents, active


# ------------------------------------------------------------------------------
# Packet and register codes
# ------------------------------------------------------------------------------

OP_REG_WRITE = 0x1
OP_REG_READ  = 0x2
OP_MEM_WRITE = 0x3
OP_MEM_READ  = 0x4
OP_LOAD      = 0x5
OP_BITMAP    = 0x6

STATUS_OK    = 0
STATUS_ERROR = 1

REG_CONTROL        = 0x00
REG_STATUS         = 0x01
REG_OVERRUN_COUNT  = 0x02
REG_DROPPED_FRAMES = 0x03
REG_PACKET_ERRORS  = 0x04
REG_STEP_COUNT     = 0x05
REG_INFO           = 0x06
REG_AMBIENT        = 0x10
REG_RC             = 0x11
REG_HYST           = 0x12
REG_HEAT           = 0x13
REG_COOL           = 0x14
REG_COUPLE         = 0x15
REG_CHARGE         = 0x16
REG_BLEED          = 0x17
REG_BIN0           = 0x18
REG_BIN1           = 0x19
REG_BIN2           = 0x1A
REG_STRINGS        = 0x1B
REG_ADJ            = 0x20
REG_LOAD_CURRENT   = 0x30
REG_STRING_CURRENT = 0x31
REG_VSUM           = 0x38
REG_RSUM           = 0x3C

# INFO.version of interface revision 2
VERSION = 0x02

# writable coefficient registers and their stored bits
WRITE_MASKS = {
    REG_AMBIENT: 0xFFF,
    REG_RC:      0x1FFFFF,
    REG_HYST:    0x1FFFFF,
    REG_HEAT:    0x1FFFFF,
    REG_COOL:    0x1FFFFF,
    REG_COUPLE:  0x1FFFFF,
    REG_CHARGE:  0x1F,
    REG_BLEED:   0xFFFF,
    REG_BIN0:    0xFFF,
    REG_BIN1:    0xFFF,
    REG_BIN2:    0xFFF,
    REG_STRINGS: 0x7,
}

PACKET_LENGTHS = {
    OP_REG_WRITE: 2,
    OP_REG_READ:  1,
    OP_MEM_WRITE: 3,
    OP_MEM_READ:  1,
    OP_LOAD:      2,
}


def header(op, lane=0, address=0, status=0):
    return ((op & 0xF) << 28) | ((lane & 7) << 24) | ((status & 0xF) << 20) | ((address & 0xFF) << 8)


# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

class Engine:
    """Whole block at step and packet granularity, with dac_tready high."""

    def __init__(self, lanes=LANES):
        if not 4 <= lanes <= 7:
            raise ValueError("LANES must be 4 to 7")
        self.lanes = lanes
        self.cells = SLOTS * lanes
        self.memory = [[0] * WORDS for _ in range(lanes)]
        self.reset()

    def reset(self):
        """Core reset. SRAM contents are kept."""
        self.run = 0
        self.registers = {address: 0 for address in WRITE_MASKS}
        self.adjacency = [lane | (lane << 4) for lane in range(self.lanes)]
        self.load_current = 0
        self.bitmap = 0
        self.step_count = 0
        self.overrun_count = 0
        self.dropped_frames = 0
        self.packet_errors = 0
        self.dac_overflow = 0
        self.overrun = 0
        self.string_currents = [0] * STRINGS_MAX
        self.vsum = [0] * STRINGS_MAX
        self.rsum = [0] * STRINGS_MAX

    # configuration as seen by the lanes
    def config(self):
        reg = self.registers
        return Config(
            ambient=signed(reg[REG_AMBIENT], 12),
            rc_factor=field(reg[REG_RC], 0, 16), rc_shift=field(reg[REG_RC], 16, 5),
            hyst_rate=field(reg[REG_HYST], 0, 16), hyst_shift=field(reg[REG_HYST], 16, 5),
            heat_coef=field(reg[REG_HEAT], 0, 16), heat_shift=field(reg[REG_HEAT], 16, 5),
            cool_coef=field(reg[REG_COOL], 0, 16), cool_shift=field(reg[REG_COOL], 16, 5),
            couple_coef=field(reg[REG_COUPLE], 0, 16),
            couple_shift=field(reg[REG_COUPLE], 16, 5),
            charge_shift=field(reg[REG_CHARGE], 0, 5),
            bleed=field(reg[REG_BLEED], 0, 16),
            th0=signed(reg[REG_BIN0], 12), th1=signed(reg[REG_BIN1], 12),
            th2=signed(reg[REG_BIN2], 12))

    def neighbours(self, lane):
        """Left and right lanes of the adjacency map, out-of-range values as lane."""
        left = field(self.adjacency[lane], 0, 3)
        right = field(self.adjacency[lane], 4, 3)
        return (left if left < self.lanes else lane), (right if right < self.lanes else lane)

    # ------------------------------------------------------------------
    # Step
    # ------------------------------------------------------------------

    def step(self):
        """Run one step from a strobe and return its DAC beats as (tdata, tlast)."""
        if not self.run:
            return []

        # latch
        number = self.step_count
        self.step_count = (self.step_count + 1) & 0xFFFF
        dither = bitreverse16(number)
        load = self.load_current
        bitmap = self.bitmap
        config = self.config()

        # solve and broadcast
        currents, active = solve(self.vsum, self.rsum, self.string_currents, load,
                                 self.registers[REG_STRINGS])
        self.string_currents = currents

        # sweep
        vacc = [0] * STRINGS_MAX
        racc = [0] * STRINGS_MAX
        voltages = [0] * self.cells
        for slot in range(SLOTS):
            row_t16 = [t16(self.memory[lane][2 * slot + 1]) for lane in range(self.lanes)]
            for lane in range(self.lanes):
                image = self.memory[lane]
                cell = slot * self.lanes + lane
                left, right = self.neighbours(lane)
                result = cell_update(image[2 * slot], image[2 * slot + 1], image, currents,
                                     (bitmap >> cell) & 1, row_t16[left], row_t16[right],
                                     dither, config)
                image[2 * slot] = result.state
                image[2 * slot + 1] = result.second
                voltages[cell] = result.voltage
                vacc[result.string] = min(vacc[result.string] + result.voltage, (1 << 32) - 1)
                racc[result.string] = min(racc[result.string] + result.r0, (1 << 32) - 1)
        self.vsum = vacc
        self.rsum = racc

        # frame
        beats = []
        for beat in range(self.cells // 4):
            data = 0
            for position in range(4):
                data |= voltages[4 * beat + position] << (16 * position)
            beats.append((data, 0))
        totals = [self.total(s, active[s]) for s in range(STRINGS_MAX)]
        beats.append((totals[0] | (totals[1] << 32), 0))
        beats.append((totals[2] | (totals[3] << 32), 1))
        return beats

    def total(self, string, active):
        value = self.vsum[string]
        return min(value, (1 << 24) - 1) | (int(active) << 24) | (int(value >= 1 << 24) << 25)

    def busy_strobe(self):
        """Strobe sampled while a step is in progress, an overrun while run = 1.

        The flag is set even when OVERRUN_COUNT is already saturated.
        """
        if not self.run:
            return
        self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
        self.overrun = 1

    # ------------------------------------------------------------------
    # Host packets
    # ------------------------------------------------------------------

    def host_packet(self, words):
        """Apply host beats (tdata, tlast) packet by packet and return the response beats."""
        responses = []
        packet = []
        for data, last in words:
            packet.append(data & 0xFFFFFFFF)
            if last:
                responses.extend(self.apply_packet(packet))
                packet = []
        if packet:
            raise ValueError("beats after the last tlast")
        return responses

    def apply_packet(self, packet):
        first = packet[0]
        op = field(first, 28, 4)
        lane = field(first, 24, 3)
        address = field(first, 8, 8)

        expected = PACKET_LENGTHS.get(op)
        if op == OP_BITMAP:
            expected = 1 + 2 * self.lanes
        well_formed = expected is not None and len(packet) == expected
        if op in (OP_MEM_WRITE, OP_MEM_READ) and lane >= self.lanes:
            well_formed = False
        if op == OP_REG_WRITE and not self.writable(address):
            well_formed = False
        if op == OP_REG_READ and self.read_register(address) is None:
            well_formed = False

        if not well_formed:
            self.packet_errors = min(self.packet_errors + 1, 0xFFFF)
            if op in (OP_REG_READ, OP_MEM_READ):
                return [(header(op, lane, address, STATUS_ERROR), 1)]
            return []

        if op == OP_REG_WRITE:
            self.write_register(address, packet[1])
            return []
        if op == OP_REG_READ:
            return [(header(op, lane, address), 0), (self.read_register(address), 1)]
        if op == OP_MEM_WRITE:
            self.write_memory(lane, address, packet[1] | (packet[2] << 32))
            return []
        if op == OP_MEM_READ:
            word = self.memory[lane][address]
            return [(header(op, lane, address), 0), (word & 0xFFFFFFFF, 0), (word >> 32, 1)]
        if op == OP_LOAD:
            self.load_current = signed(packet[1], 24)
            return []
        bitmap = 0
        for index, word in enumerate(packet[1:]):
            bitmap |= word << (32 * index)
        self.bitmap = bitmap
        return []

    def write_memory(self, lane, address, word):
        image = self.memory[lane]
        if self.run and address < CURVE_BASE:
            if address % 2 == 0:
                return
            image[address] = (image[address] & ~HOST_KQ_MASK & MASK64) | (word & HOST_KQ_MASK)
            return
        image[address] = word & MASK64

    def writable(self, address):
        return (address == REG_CONTROL or address in WRITE_MASKS
                or REG_ADJ <= address < REG_ADJ + self.lanes)

    def write_register(self, address, data):
        if address == REG_CONTROL:
            self.run = data & 1
            if data & 2:
                self.overrun_count = 0
                self.dropped_frames = 0
                self.packet_errors = 0
                self.dac_overflow = 0
                self.overrun = 0
        elif address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]
        else:
            self.adjacency[address - REG_ADJ] = data & 0x77

    def read_register(self, address):
        """Register value, or None for an undefined address."""
        if address == REG_CONTROL:
            return self.run
        if address == REG_STATUS:
            return (self.dac_overflow << 1) | (self.run << 2) | (self.overrun << 3)
        if address == REG_OVERRUN_COUNT:
            return self.overrun_count
        if address == REG_DROPPED_FRAMES:
            return self.dropped_frames
        if address == REG_PACKET_ERRORS:
            return self.packet_errors
        if address == REG_STEP_COUNT:
            return self.step_count
        if address == REG_INFO:
            return self.lanes | (VERSION << 8)
        if address in WRITE_MASKS:
            return self.registers[address]
        if REG_ADJ <= address < REG_ADJ + self.lanes:
            return self.adjacency[address - REG_ADJ]
        if address == REG_LOAD_CURRENT:
            return self.load_current & 0xFFFFFF
        if REG_STRING_CURRENT <= address < REG_STRING_CURRENT + STRINGS_MAX:
            return self.string_currents[address - REG_STRING_CURRENT] & 0xFFFFFF
        if REG_VSUM <= address < REG_VSUM + STRINGS_MAX:
            return self.vsum[address - REG_VSUM]
        if REG_RSUM <= address < REG_RSUM + STRINGS_MAX:
            return self.rsum[address - REG_RSUM]
        return None
