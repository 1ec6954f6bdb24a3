"""Block model of the Bragg-line current extractor."""

from dataclasses import dataclass, field

from . import common, fft, ingest, output, search, solver

UPPER_MARKER = 0xB7A6
LOWER_MARKER = 0x4A5C

TYPE_SAMPLES = 0
TYPE_WRITE = 1
TYPE_READ = 2
TYPE_TABLE = 3

TABLE_COS = 0
TABLE_PAT0 = 1
TABLE_PAT1 = 2
TABLE_DEPTH = {TABLE_COS: 256, TABLE_PAT0: 512, TABLE_PAT1: 512}

SAMPLE_BEATS = 1024
WINDOW_BINS = 256
ERRORS_MAX = 0xFFFF


@dataclass(frozen=True)
class Register:
    name: str
    width: int
    reset: int
    writable: bool
    cell: bool


def registers(num_solvers):
    return {
        0x00: Register("ID", 32, 0x4252_0100 | num_solvers, False, False),
        0x01: Register("FFT_SCALE", 10, 0x3FF, True, True),
        0x02: Register("HOLD_SHIFT", 5, 8, True, True),
        0x03: Register("WINDOW0_START", 10, 665, True, True),
        0x04: Register("WINDOW1_START", 10, 103, True, True),
        0x05: Register("PEAK_MIN", 21, 64, True, True),
        0x06: Register("NULL_SHIFT", 4, 4, True, True),
        0x07: Register("SOURCE_RATIO", 8, 0x40, True, True),
        0x08: Register("LINE0", 16, 0xC6C0, True, True),
        0x09: Register("LINE1", 16, 0x39C0, True, True),
        0x0A: Register("VSCALE", 16, 0x1000, True, True),
        0x10: Register("ERRORS", 16, 0, False, False),
        0x11: Register("CELLS", 16, 0, False, False),
    }


ADDRESS = {register.name: address for address, register in registers(2).items()}


# Beat builders

def header(kind, interval=0, table=0, address=0, number=0, data=0, upper=UPPER_MARKER, lower=LOWER_MARKER):
    return ((upper & 0xFFFF) << 80 | (kind & 0xF) << 76 | (interval & 3) << 74 | (table & 3) << 72
            | (address & 0xFF) << 64 | (number & 0xFFFF) << 48 | (lower & 0xFFFF) << 32 | (data & 0xFFFF_FFFF))


def sample_beat(loop1, loop2, monopole):
    """Beat of one sweep; each argument is a (re, im) pair of signed 16-bit integers."""
    parts = (monopole[0], monopole[1], loop2[0], loop2[1], loop1[0], loop1[1])
    word = 0
    for part in parts:
        word = word << 16 | common.to_unsigned(16, part)
    return word


def split_sample_beat(word):
    """(loop 1, loop 2, monopole) of a sample beat, each a (re, im) pair."""
    parts = [common.wrap(16, word >> shift) for shift in (80, 64, 48, 32, 16, 0)]
    return (parts[4], parts[5]), (parts[2], parts[3]), (parts[0], parts[1])


def is_header(word):
    return (word >> 80) & 0xFFFF == UPPER_MARKER and (word >> 32) & 0xFFFF == LOWER_MARKER


def interval_spectra(words, cos_table, fft_scale):
    """Spectra of the three antennas from the sample beats of one interval, and the FFT saturation flag."""
    cos_table = list(cos_table)
    antennas = list(zip(*(split_sample_beat(word) for word in words)))
    spectra = []
    saturated = False
    for samples in antennas:
        buffer = ingest.window(list(samples), cos_table)
        spectrum, clipped = fft.fft(buffer, cos_table, fft_scale)
        saturated |= clipped
        spectra.append(spectrum)
    return spectra, saturated


def accumulate(hold, spectra, settings, first):
    """Holding buffers after one more interval, and the holding saturation flag."""
    *hold, saturated = fft.accumulate(hold, *spectra, settings["WINDOW0_START"], settings["WINDOW1_START"],
                                      settings["HOLD_SHIFT"], first)
    return hold, saturated


@dataclass
class Record:
    word: int
    offset: int = None


@dataclass
class Outcome:
    records: list = field(default_factory=list)
    events: set = field(default_factory=set)


@dataclass
class Cell:
    number: int
    settings: dict
    next_interval: int = 0
    table_flag: bool = False
    fft_saturated: bool = False
    hold_saturated: bool = False
    hold: list = None


@dataclass
class CellResult:
    """What a completed range cell gives, for the case generator's checks."""
    number: int
    settings: dict
    regions: list
    entries: list
    results: list
    records: list
    trailer: int
    holds: list = None


class Block:
    """The block as seen at its ports, one handshaken beat at a time."""

    def __init__(self, num_solvers=2, revision="a"):
        self.num_solvers = num_solvers
        self.revision = revision
        self.register_map = registers(num_solvers)
        self.tables = {table: [0] * depth for table, depth in TABLE_DEPTH.items()}
        self.results = []
        self.reset()

    def reset(self):
        self.live = {address: register.reset for address, register in self.register_map.items()}
        self.state = "start"
        self.cell = None
        self.samples = []
        self.interval = 0
        self.table = None
        self.table_address = 0

    @property
    def errors(self):
        return self.live[0x10]

    def count_error(self):
        self.live[0x10] = min(ERRORS_MAX, self.live[0x10] + 1)

    def abandon(self):
        self.cell = None

    def accept(self, word, last):
        """One handshaken beat; returns the records that it causes and what it was."""
        outcome = Outcome()
        if self.state == "start":
            self.packet_start(word, last, outcome)
        elif self.state == "samples":
            self.sample(word, last, outcome)
        elif self.state == "table":
            self.table_word(word, last)
        elif self.state == "discard":
            if last:
                self.state = "start"
        return outcome

    def malformed(self, last):
        self.count_error()
        self.state = "start" if last else "discard"

    def packet_start(self, word, last, outcome):
        kind = (word >> 76) & 0xF
        if not is_header(word) or kind > TYPE_TABLE:
            self.malformed(last)
            return
        if kind == TYPE_SAMPLES:
            self.interval_header(word, last, outcome)
        elif kind == TYPE_WRITE:
            self.register_write(word, last)
        elif kind == TYPE_READ:
            self.register_read(word, last, outcome)
        else:
            self.table_header(word, last)

    def interval_header(self, word, last, outcome):
        interval = (word >> 74) & 3
        if last:
            self.abandon()
            self.malformed(last)
            return
        if interval == 0:
            if self.cell is not None:
                self.count_error()
            settings = {self.register_map[address].name: value
                        for address, value in self.live.items() if self.register_map[address].cell}
            self.cell = Cell(number=(word >> 48) & 0xFFFF, settings=settings)
            outcome.events.add("cell_start")
        elif self.cell is None or interval != self.cell.next_interval:
            self.abandon()
            self.malformed(last)
            return
        self.interval = interval
        self.samples = []
        self.state = "samples"

    def register_write(self, word, last):
        address = (word >> 64) & 0xFF
        register = self.register_map.get(address)
        if not last or register is None or not register.writable:
            self.malformed(last)
            return
        self.live[address] = word & ((1 << register.width) - 1)

    def register_read(self, word, last, outcome):
        if not last:
            self.malformed(last)
            return
        address = (word >> 64) & 0xFF
        value = self.live.get(address, 0)
        outcome.records.append(Record(output.readback_record(address, value)))
        outcome.events.add("read")

    def table_header(self, word, last):
        table = (word >> 72) & 3
        if table not in TABLE_DEPTH or last:
            self.malformed(last)
            return
        self.table = table
        self.table_address = ((word >> 48) & 0x3FF) % TABLE_DEPTH[table]
        self.state = "table"

    def table_word(self, word, last):
        depth = TABLE_DEPTH[self.table]
        width = 32 if self.table == TABLE_COS else 64
        self.tables[self.table][self.table_address] = word & ((1 << width) - 1)
        self.table_address = (self.table_address + 1) % depth
        if self.cell is not None:
            self.cell.table_flag = True
        if last:
            self.state = "start"

    def sample(self, word, last, outcome):
        self.samples.append(word)
        complete = len(self.samples) == SAMPLE_BEATS
        if last != complete:
            self.abandon()
            self.malformed(last)
            return
        if not complete:
            return
        self.state = "start"
        outcome.events.add("interval_end")
        self.transform()
        if self.interval == 3:
            outcome.events.add("cell_end")
            outcome.records.extend(self.solve())
        else:
            self.cell.next_interval = self.interval + 1

    def transform(self):
        """Window, transform and accumulate the interval just received."""
        cell = self.cell
        settings = cell.settings
        spectra, saturated = interval_spectra(self.samples, self.tables[TABLE_COS], settings["FFT_SCALE"])
        cell.fft_saturated |= saturated
        cell.hold, saturated = accumulate(cell.hold, spectra, settings, self.interval == 0)
        cell.hold_saturated |= saturated

    def solve(self):
        """Search, solve and emit the records of the completed range cell."""
        cell = self.cell
        settings = cell.settings
        hold0, hold1, hold2 = cell.hold
        regions = []
        for window in range(2):
            power = [common.hold_fields(hold0[WINDOW_BINS * window + j])[2] for j in range(WINDOW_BINS)]
            regions.append(search.search_window(power, settings["PEAK_MIN"], settings["NULL_SHIFT"]))
        entries = search.bin_list(regions, settings["WINDOW0_START"], settings["WINDOW1_START"])

        records = []
        results = []
        holds = []
        for index, (window, offset, bin_number) in enumerate(entries):
            address = WINDOW_BINS * window + offset
            words = (hold0[address], hold1[address], hold2[address])
            holds.append(words)
            sources, first, second = solver.solve_bin(*words, self.tables[TABLE_PAT0], self.tables[TABLE_PAT1],
                                                      settings["SOURCE_RATIO"], self.revision)
            results.append((sources, first, second))
            line = settings["LINE0" if window == 0 else "LINE1"]
            velocity = output.velocity(bin_number, line, settings["VSCALE"])
            word = output.bin_record(window, sources == 2, bin_number, velocity, first, second)
            records.append(Record(word, output.record_cycle(index, self.num_solvers)))

        trailer = output.trailer_record(
            cell.number, len(entries),
            no_region=(not regions[0][0], not regions[1][0]),
            capped=(regions[0][3], regions[1][3]),
            hold_saturated=cell.hold_saturated, fft_saturated=cell.fft_saturated,
            table_loaded=cell.table_flag)
        records.append(Record(trailer, output.trailer_cycle(self.num_solvers)))
        self.results.append(CellResult(cell.number, dict(settings), regions, entries, results,
                                       [record.word for record in records], trailer, holds))
        self.live[0x11] = (self.live[0x11] + 1) & 0xFFFF
        self.cell = None
        return records
