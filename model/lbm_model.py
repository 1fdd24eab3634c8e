# =============================================================================
# lbm_model.py : bit-exact reference model of lbm_engine
# =============================================================================

# =============================================================================
# Lattice constants
# =============================================================================

VELOCITY = (
    (0, 0, 0),
    (1, 0, 0), (-1, 0, 0), (0, 1, 0), (0, -1, 0), (0, 0, 1), (0, 0, -1),
    (1, 1, 0), (-1, -1, 0), (1, -1, 0), (-1, 1, 0),
    (1, 0, 1), (-1, 0, -1), (1, 0, -1), (-1, 0, 1),
    (0, 1, 1), (0, -1, -1), (0, 1, -1), (0, -1, 1),
)
OPPOSITE = (0, 2, 1, 4, 3, 6, 5, 8, 7, 10, 9, 12, 11, 14, 13, 16, 15, 18, 17)
WEIGHT_Q18 = (87381,) + (14564,) * 6 + (7282,) * 12
FORCE_WEIGHT_Q14 = (0,) + (2731,) * 6 + (1365,) * 12

POPULATIONS = 19
PAD_POPULATION = 19
WORDS_PER_SLOT = 5
SLOTS = 204
MAX_NODES = 192
POP_WORDS = SLOTS * WORDS_PER_SLOT
NBR_WORDS = 512
BANKS = 8
FIRST_BAD_NEIGHBOR = 204

# =============================================================================
# Fixed-point helpers
# =============================================================================


def rne(value, bits):
    """Drop `bits` fraction bits, rounding to nearest with ties to even."""
    if bits == 0:
        return value
    quotient = value >> bits
    remainder = value - (quotient << bits)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)

# =============================================================================
# Collision
# =============================================================================


class Moments:
    __slots__ = ("rho", "ux", "uy", "uz", "usq")

    def __init__(self, rho, ux, uy, uz, usq):
        self.rho = rho
        self.ux = ux
        self.uy = uy
        self.uz = uz
        self.usq = usq


def moments(pops):
    # Q.14 sums shifted left by 4 give Q.18
    rho = saturate(sum(pops[:POPULATIONS]) << 4, 20)
    ux = saturate(sum(c[0] * d for c, d in zip(VELOCITY, pops)) << 4, 20)
    uy = saturate(sum(c[1] * d for c, d in zip(VELOCITY, pops)) << 4, 20)
    uz = saturate(sum(c[2] * d for c, d in zip(VELOCITY, pops)) << 4, 20)
    usq = saturate(rne(ux * ux + uy * uy + uz * uz, 18), 20)
    return Moments(rho, ux, uy, uz, usq)


def equilibrium(i, m):
    cx, cy, cz = VELOCITY[i]
    cu = cx * m.ux + cy * m.uy + cz * m.uz
    t2 = rne(9 * cu * cu, 19)
    t3 = rne(3 * m.usq, 1)
    a = m.rho + 3 * cu + t2 - t3
    return saturate(rne(a * WEIGHT_Q18[i], 18), 20)


def collide_population(i, d, m, omega, force):
    cx = VELOCITY[i][0]
    eq = equilibrium(i, m)
    diff = eq - 16 * d
    v = (d << 18) + omega * diff + cx * force * FORCE_WEIGHT_Q14[i]
    return saturate(rne(v, 18), 16)


def collide(pops, omega, force):
    """Return the 20 post-collision populations (19 is the pad) and the moments."""
    m = moments(pops)
    result = [collide_population(i, pops[i], m, omega, force)
              for i in range(POPULATIONS)]
    result.append(0)
    return result, m

# =============================================================================
# Memory map
# =============================================================================


def word_address(slot, k):
    return WORDS_PER_SLOT * slot + k


def bank_of(word):
    return word & 7


def row_of(word):
    return word >> 3


def sram_address(copy, word):
    return (copy << 7) | row_of(word)


def word_from(bank, address):
    return ((address & 0x7F) << 3) | bank


def pack_word(pops):
    word = 0
    for lane, value in enumerate(pops):
        word |= to_unsigned(value, 16) << (16 * lane)
    return word


def unpack_word(word):
    return [to_signed(word >> (16 * lane), 16) for lane in range(4)]


def pack_neighbor_word(fields):
    """fields: nine (solid, number) pairs, field j in bits 9j+8:9j."""
    word = 0
    for j, (solid, number) in enumerate(fields):
        word |= ((solid & 1) << 8 | (number & 0xFF)) << (9 * j)
    return word


def unpack_neighbor_word(word):
    fields = []
    for j in range(9):
        field = (word >> (9 * j)) & 0x1FF
        fields.append((field >> 8, field & 0xFF))
    return fields


def source_of(slot, i, solid, number):
    """Slot and population pulled for population i, and the error flag."""
    if i == 0:
        return slot, 0, False
    if solid:
        return slot, OPPOSITE[i], False
    if number >= FIRST_BAD_NEIGHBOR:
        return slot, OPPOSITE[i], True
    return number, i, False

# =============================================================================
# Stream packets
# =============================================================================

OP_NOP = 0
OP_LOAD_POP = 1
OP_LOAD_NBR = 2
OP_UNLOAD_POP = 3
OP_RESET_MARKER = 15


def header(opcode, copy=0, first=0, count=0):
    return ((opcode & 0xF) | (copy & 1) << 4 | (first & 0x3FF) << 16
            | (count & 0x7FF) << 32)


def header_fields(beat):
    return beat & 0xF, (beat >> 4) & 1, (beat >> 16) & 0x3FF, (beat >> 32) & 0x7FF


def population_beats(words):
    beats = []
    for j in range(0, len(words), 2):
        low = words[j]
        high = words[j + 1] if j + 1 < len(words) else 0
        beats.append(high << 64 | low)
    return beats


def nop_packet():
    return [(1, header(OP_NOP))]


def load_population_packet(copy, first, words, odd_filler=0):
    beats = population_beats(words)
    if len(words) % 2:
        beats[-1] |= odd_filler << 64
    packet = [(0, header(OP_LOAD_POP, copy, first, len(words)))]
    packet += [(int(j == len(beats) - 1), beat) for j, beat in enumerate(beats)]
    return packet


def load_neighbor_packet(first, words):
    packet = [(0, header(OP_LOAD_NBR, 0, first, len(words)))]
    packet += [(int(j == len(words) - 1), word) for j, word in enumerate(words)]
    return packet


def unload_packet(copy, first, count):
    return [(1, header(OP_UNLOAD_POP, copy, first, count))]

# =============================================================================
# Register ring
# =============================================================================

REG_CTRL = 0
REG_STATUS = 1
REG_NODES = 2
REG_OMEGA = 3
REG_FORCE = 4
REG_MOMENTUM = 5
REG_STEP_CYCLES = 6

REGISTER_BYTES = {
    REG_CTRL: 1,
    REG_STATUS: 1,
    REG_NODES: 1,
    REG_OMEGA: 2,
    REG_FORCE: 2,
    REG_MOMENTUM: 5,
    REG_STEP_CYCLES: 4,
}

# A read of STEP_CYCLES is complete once bits 15:0 have passed, as it was
# while the register had two bytes.
READ_BYTES_NEEDED = {
    REG_STEP_CYCLES: 2,
}

FIELD_LIMIT = 0xFFFF

STATUS_BUSY = 1
STATUS_DONE = 2
STATUS_ERROR = 4
STATUS_CUR = 8


def ring_frame(write, address, value=0, hop=0, size=None):
    if size is None:
        size = REGISTER_BYTES.get(address, 1)
    frame = [hop & 0xFF, (int(write) << 7) | (address & 0xF)]
    frame += [(value >> (8 * b)) & 0xFF for b in range(size)]
    return frame


def ring_read_value(forwarded, address):
    size = REGISTER_BYTES.get(address, 1)
    return sum(byte << (8 * b) for b, byte in enumerate(forwarded[2:2 + size]))


def step_cycles_value(cycles, replays):
    return min(replays, FIELD_LIMIT) << 16 | min(cycles, FIELD_LIMIT)

# =============================================================================
# Engine
# =============================================================================


class Engine:
    def __init__(self):
        self.banks = [[0] * 256 for _ in range(BANKS)]
        self.nbr = [[0] * 256 for _ in range(2)]
        self.cur = 0
        self.nodes = 0
        self.omega = 0
        self.force = 0
        self.momentum = 0
        self.cycles = 0
        self.replays = 0
        self.step_timing = None
        self.done = False
        self.error = False
        self.busy = False
        self.core_reset()

    # population and neighbor words

    def read_word(self, copy, word):
        return self.banks[bank_of(word)][sram_address(copy, word)]

    def write_word(self, copy, word, value):
        self.banks[bank_of(word)][sram_address(copy, word)] = value & (2**64 - 1)

    def read_slot(self, copy, slot):
        pops = []
        for k in range(WORDS_PER_SLOT):
            pops += unpack_word(self.read_word(copy, word_address(slot, k)))
        return pops

    def write_slot(self, copy, slot, pops):
        padded = list(pops[:POPULATIONS]) + [0]
        for k in range(WORDS_PER_SLOT):
            self.write_word(copy, word_address(slot, k), pack_word(padded[4 * k:4 * k + 4]))

    def neighbor_fields(self, slot):
        """Direction i (1 to 18) maps to entry i, entry 0 is unused."""
        return [None] + unpack_neighbor_word(self.nbr[0][slot]) + \
            unpack_neighbor_word(self.nbr[1][slot])

    def set_neighbor_fields(self, slot, fields):
        self.nbr[0][slot] = pack_neighbor_word(fields[1:10])
        self.nbr[1][slot] = pack_neighbor_word(fields[10:19])

    # step

    def gather(self, slot):
        fields = self.neighbor_fields(slot)
        pops = []
        error = False
        for i in range(POPULATIONS):
            solid, number = fields[i] if i else (0, 0)
            source, population, bad = source_of(slot, i, solid, number)
            error |= bad
            word = self.read_word(self.cur, word_address(source, population // 4))
            pops.append(unpack_word(word)[population % 4])
        return pops, error

    def step(self):
        # cycles and replays come from a cycle model when one is attached
        if self.step_timing is not None:
            fields = [self.neighbor_fields(slot) for slot in range(self.nodes)]
            self.cycles, self.replays = self.step_timing(fields, self.nodes)
        omega = self.omega
        force = to_signed(self.force, 16)
        accumulator = 0
        for slot in range(self.nodes):
            pops, bad = self.gather(slot)
            self.error |= bad
            result, m = collide(pops, omega, force)
            self.write_slot(1 - self.cur, slot, result)
            accumulator = (accumulator + m.ux) & (2**40 - 1)
        self.momentum = accumulator
        self.cur ^= 1
        self.done = True
        return self.momentum

    def start(self):
        if self.busy or not 1 <= self.nodes <= MAX_NODES:
            self.error = True
            return False
        self.done = False
        self.step()
        return True

    # registers

    def status(self):
        return (STATUS_BUSY * self.busy | STATUS_DONE * self.done
                | STATUS_ERROR * self.error | STATUS_CUR * self.cur)

    def write_register(self, address, value):
        if address == REG_CTRL:
            if value & 2:
                self.error = False
            if value & 1:
                self.start()
        elif address == REG_NODES:
            self.nodes = value & 0xFF
        elif address == REG_OMEGA:
            self.omega = value & 0xFFFF
        elif address == REG_FORCE:
            self.force = value & 0xFFFF
        elif address not in REGISTER_BYTES:
            self.error = True

    def read_register(self, address):
        values = {
            REG_CTRL: 0,
            REG_STATUS: self.status(),
            REG_NODES: self.nodes,
            REG_OMEGA: self.omega,
            REG_FORCE: self.force,
            REG_MOMENTUM: self.momentum,
            REG_STEP_CYCLES: step_cycles_value(self.cycles, self.replays),
        }
        if address not in values:
            self.error = True
            return 0
        return values[address]

    def ring(self, frame):
        """Pass one frame through the engine and return the forwarded bytes."""
        forwarded = list(frame)
        if not frame:
            return forwarded
        if frame[0] != 0:
            forwarded[0] = frame[0] - 1
            return forwarded
        forwarded[0] = 0xFF
        if len(frame) < 2:
            self.error = True
            return forwarded
        write = frame[1] >> 7
        address = frame[1] & 0xF
        size = REGISTER_BYTES.get(address, 1)
        data = frame[2:2 + size]
        needed = size
        if not write:
            needed = READ_BYTES_NEEDED.get(address, size)
            snapshot = self.read_register(address)
            for b in range(min(size, len(frame) - 2)):
                forwarded[2 + b] = (snapshot >> (8 * b)) & 0xFF
        if len(data) < needed:
            self.error = True
            return forwarded
        if write:
            self.write_register(address, sum(byte << (8 * b) for b, byte in enumerate(data)))
        return forwarded

    # stream

    def stream(self, beats):
        """Take (last, data) input beats and return the (last, data) output beats."""
        output = self.marker
        self.marker = []
        position = 0
        while position < len(beats):
            position = self._packet(beats, position, output)
        return output

    def _drop_through_last(self, beats, position):
        while position < len(beats):
            last, _ = beats[position]
            position += 1
            if last:
                break
        return position

    def _packet(self, beats, position, output):
        if self.drop_to_last:
            self.drop_to_last = False
            return self._drop_through_last(beats, position)
        last, beat = beats[position]
        position += 1
        opcode, copy, first, count = header_fields(beat)
        if opcode == OP_NOP:
            if not last:
                self.error = True
                return self._drop_through_last(beats, position)
            return position
        limit = NBR_WORDS if opcode == OP_LOAD_NBR else POP_WORDS
        malformed = (opcode not in (OP_LOAD_POP, OP_LOAD_NBR, OP_UNLOAD_POP)
                     or count == 0 or first + count > limit
                     or (opcode == OP_UNLOAD_POP and not last))
        if malformed:
            self.error = True
            return position if last else self._drop_through_last(beats, position)
        if opcode == OP_UNLOAD_POP:
            output.append((0, beat))
            words = [self.read_word(copy, first + j) for j in range(count)]
            payload = population_beats(words)
            for j, data in enumerate(payload):
                output.append((int(j == len(payload) - 1), data))
            return position
        if last:
            self.error = True
            return position
        return self._load(opcode, copy, first, count, beats, position)

    def _load(self, opcode, copy, first, count, beats, position):
        if opcode == OP_LOAD_POP:
            payload_beats = (count + 1) // 2
        else:
            payload_beats = count
        for j in range(payload_beats):
            if position >= len(beats):
                return position
            last, data = beats[position]
            position += 1
            if opcode == OP_LOAD_POP:
                self.write_word(copy, first + 2 * j, data & (2**64 - 1))
                if 2 * j + 1 < count:
                    self.write_word(copy, first + 2 * j + 1, data >> 64)
            else:
                word = first + j
                self.nbr[word & 1][word >> 1] = data & (2**128 - 1)
            final = j == payload_beats - 1
            if last and not final:
                self.error = True
                return position
            if final and not last:
                self.error = True
                return self._drop_through_last(beats, position)
        return position

    def core_reset(self):
        # Input is dropped through the next tlast and the marker leads the output.
        self.cur = 0
        self.drop_to_last = True
        self.marker = [(1, header(OP_RESET_MARKER))]
