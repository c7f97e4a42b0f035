"""Transaction-level reference model of pcu."""

from dataclasses import dataclass, field

from pcu_arith import FMA, PASS, XOR, fu

LANES = 8
ENTRIES = 6
LEVELS = 6
MASK = 0xFFFFFFFF

# AXI4-Lite registers
CTRL = 0x000
STATUS = 0x004
ENABLE = 0x008
LOOP = 0x00C
SOUT = 0x010
TRIP_BASE = 0x040
STRIDE_BASE = 0x044
TILE_BASE = 0x400

START = 1 << 0
STOP = 1 << 1

WRITE_MASKS = {ENABLE: 0x0000073F, LOOP: 0x00000777, SOUT: 0x00000F0F}

# Tile configuration words
LOAD = 0x80
OUT = 0x81

# Config commands
WRITE_WHEN_IDLE = 0
WRITE_AT_ONCE = 1
WAIT_IDLE = 2


def trip_address(level):
    return TRIP_BASE + 8 * level


def stride_address(level):
    return STRIDE_BASE + 8 * level


def tile_address(word):
    return TILE_BASE + 4 * word


def op_word(opcode, destination=6, select_a=7, select_b=7, select_c=7, xlane_entry=6):
    return opcode | destination << 5 | select_a << 8 | select_b << 12 | select_c << 16 | xlane_entry << 20


def partners(lane):
    return (lane ^ 1, lane ^ 2, 7 - lane, (lane - 1) % LANES)


def level_field(value):
    return min(value & 7, 5)


class ConfigError(Exception):
    """A command sequence that the unit would refuse or that can't finish."""


@dataclass
class Registers:
    enable: int = 0
    loop: int = 0
    sout: int = 0
    trip: list = field(default_factory=lambda: [0] * LEVELS)
    stride: list = field(default_factory=lambda: [0] * LEVELS)
    tile: list = field(default_factory=lambda: [0] * 256)

    @property
    def read_mask(self):
        return self.enable & 0x3F

    @property
    def outer(self):
        return level_field(self.loop)

    @property
    def index_levels(self):
        return (level_field(self.loop >> 4), level_field(self.loop >> 8))


@dataclass
class Streams:
    vin0: list = field(default_factory=list)
    vin1: list = field(default_factory=list)
    sin: list = field(default_factory=lambda: [[], [], [], []])
    vout: list = field(default_factory=list)
    sout0: list = field(default_factory=list)
    sout1: list = field(default_factory=list)


class CounterChain:

    def __init__(self, registers):
        self.trip = list(registers.trip)
        self.stride = list(registers.stride)
        self.outer = registers.outer
        self.value = [0] * LEVELS
        self.count = [0] * LEVELS
        self.issuing = True

    def advance(self):
        for level in range(self.outer + 1):
            trip = self.trip[level] or 1 << 32
            self.count[level] += 1
            self.value[level] = (self.value[level] + self.stride[level]) & MASK
            if self.count[level] < trip:
                return
            self.count[level] = 0
            self.value[level] = 0
        self.issuing = False


def evaluate_lanes(tile, stages, fields):
    """Result word pairs of all lanes for one vector.

    fields[lane][k] is issue word field k, or None for a FIFO that the program does not read.
    """
    load = tile[LOAD]
    banks = [[fields[lane][(load >> 3 * entry) & 7] for entry in range(ENTRIES)] for lane in range(LANES)]
    results = [None] * LANES

    for stage in range(stages):
        op = tile[8 * stage]
        immediate = tile[8 * stage + 1]
        opcode = op & 0x1F
        destination = (op >> 5) & 7
        selects = ((op >> 8) & 0xF, (op >> 12) & 0xF, (op >> 16) & 0xF)
        xlane_entry = (op >> 20) & 7

        xlane = [banks[lane][xlane_entry] if xlane_entry < ENTRIES else 0 for lane in range(LANES)]

        # operands and result
        for lane in range(LANES):
            operands = [select_operand(select, banks[lane], immediate, xlane, lane) for select in selects]
            results[lane] = apply(opcode, operands)

        if stage < stages - 1:
            for lane in range(LANES):
                if destination < ENTRIES:
                    banks[lane][destination] = results[lane]

    # output selects
    out = tile[OUT]
    words = []
    for lane in range(LANES):
        pair = []
        for shift in (0, 4):
            select = (out >> shift) & 7
            pair.append(banks[lane][select] if select < ENTRIES else results[lane])
        words.append(pair)
    return words


def select_operand(select, bank, immediate, xlane, lane):
    if select < ENTRIES:
        return bank[select]
    if select == 6:
        return immediate
    if 8 <= select <= 11:
        return xlane[partners(lane)[select - 8]]
    return 0


def apply(opcode, operands):
    """Run the function unit. The result is unknown only if an operand that the opcode uses is unknown."""
    if opcode == PASS:
        used = operands[:1]
    elif opcode == FMA:
        used = operands
    elif opcode <= XOR:
        used = operands[:2]
    else:
        used = []
    if any(operand is None for operand in used):
        return None
    return fu(opcode, *[operand or 0 for operand in operands])


class Unit:

    def __init__(self, stages, streams):
        self.stages = stages
        self.registers = Registers()
        self.streams = streams
        self.heads = {"vin0": 0, "vin1": 0, "sin": [0, 0, 0, 0]}
        self.programs = 0

    def write(self, address, data):
        address &= 0xFFC
        data &= MASK
        registers = self.registers

        if address == CTRL:
            if data & START and data & STOP:
                raise ConfigError("CTRL with START and STOP both set")
            if data & START:
                self.run_program()
            return
        if address in WRITE_MASKS:
            setattr(registers, {ENABLE: "enable", LOOP: "loop", SOUT: "sout"}[address],
                    data & WRITE_MASKS[address])
            return
        if TRIP_BASE <= address < TRIP_BASE + 8 * LEVELS:
            level = (address - TRIP_BASE) // 8
            if address & 4:
                registers.stride[level] = data
            else:
                registers.trip[level] = data
            return
        if TILE_BASE <= address < TILE_BASE + 4 * 256:
            registers.tile[(address - TILE_BASE) // 4] = data
            return
        raise ConfigError(f"write of {address:#05x}, which the unit answers with SLVERR")

    def read(self, address):
        address &= 0xFFC
        registers = self.registers
        if address == STATUS:
            return 0x2 if self.programs else 0
        if address == CTRL or TILE_BASE <= address < TILE_BASE + 4 * 256:
            return 0
        if address in WRITE_MASKS:
            return {ENABLE: registers.enable, LOOP: registers.loop, SOUT: registers.sout}[address]
        if TRIP_BASE <= address < TRIP_BASE + 8 * LEVELS:
            level = (address - TRIP_BASE) // 8
            return registers.stride[level] if address & 4 else registers.trip[level]
        raise ConfigError(f"read of {address:#05x}, which the unit answers with SLVERR")

    def pop(self, read_mask):
        """Pop the FIFOs in ENABLE.READ. A FIFO that is not read gives None."""
        streams = self.streams
        vectors = []
        for port, name in enumerate(("vin0", "vin1")):
            if read_mask >> port & 1:
                queue = getattr(streams, name)
                if self.heads[name] >= len(queue):
                    raise ConfigError(f"program reads more {name} vectors than the case supplies")
                vectors.append(queue[self.heads[name]])
                self.heads[name] += 1
            else:
                vectors.append([None] * LANES)

        scalars = []
        for port in range(4):
            if read_mask >> (port + 2) & 1:
                queue = streams.sin[port]
                if self.heads["sin"][port] >= len(queue):
                    raise ConfigError(f"program reads more sin{port} words than the case supplies")
                scalars.append(queue[self.heads["sin"][port]])
                self.heads["sin"][port] += 1
            else:
                scalars.append(None)
        return vectors, scalars

    def run_program(self):
        registers = self.registers
        chain = CounterChain(registers)
        index0_level, index1_level = registers.index_levels
        lane0 = registers.sout & 7
        word0 = (registers.sout >> 3) & 1
        lane1 = (registers.sout >> 8) & 7
        word1 = (registers.sout >> 11) & 1

        while chain.issuing:
            index = (chain.value[index0_level], chain.value[index1_level])
            chain.advance()
            vectors, scalars = self.pop(registers.read_mask)
            fields = [[vectors[0][lane], vectors[1][lane], *scalars, *index] for lane in range(LANES)]
            words = evaluate_lanes(registers.tile, self.stages, fields)

            if registers.enable >> 8 & 1:
                self.emit(self.streams.vout, [words[lane][0] for lane in range(LANES)])
            if registers.enable >> 9 & 1:
                self.emit(self.streams.sout0, words[lane0][word0])
            if registers.enable >> 10 & 1:
                self.emit(self.streams.sout1, words[lane1][word1])

        self.programs += 1

    @staticmethod
    def emit(stream, value):
        if value is None or (isinstance(value, list) and None in value):
            raise ConfigError("an output depends on a FIFO that the program does not read")
        stream.append(value)

    def leftover_inputs(self):
        streams = self.streams
        left = []
        if self.heads["vin0"] != len(streams.vin0):
            left.append("vin0")
        if self.heads["vin1"] != len(streams.vin1):
            left.append("vin1")
        for port in range(4):
            if self.heads["sin"][port] != len(streams.sin[port]):
                left.append(f"sin{port}")
        return left


def run(stages, commands, vin0, vin1, sin):
    """Expected (vout, sout0, sout1) for commands of (command, address, data) and the input streams."""
    streams = Streams(vin0=vin0, vin1=vin1, sin=sin)
    unit = Unit(stages, streams)
    after_start = False

    for command, address, data in commands:
        if command == WAIT_IDLE:
            after_start = False
            continue
        if command == WRITE_AT_ONCE and after_start:
            raise ConfigError("write at once while the previous program may still be busy")
        unit.write(address, data)
        after_start = address & 0xFFC == CTRL and bool(data & START)

    left = unit.leftover_inputs()
    if left:
        raise ConfigError(f"inputs left unread: {', '.join(left)}")
    return streams.vout, streams.sout0, streams.sout1
