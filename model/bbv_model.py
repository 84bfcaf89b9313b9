"""Reference model of the Bhabha veto subsystem, one map at a time."""

from dataclasses import dataclass, field

ROWS = 12
COLUMNS = 48
SECTORS = 4
SECTOR_COLUMNS = 12
MAP_WORDS = 72
RING_RECORDS = 256
RECORDS_PER_MAP = 63

# Register addresses
ID = 0x000
CTRL = 0x001
STATUS = 0x002
THETA = 0x003
PHI_WIN = 0x004
ESUM_MIN = 0x005
ESUM_MAX = 0x006
PRESCALE = 0x008
THRESHOLD = 0x00C
MAP_COUNT = 0x010
VETO_COUNT = 0x011
DROP_COUNT = 0x015
COUNT_CLEAR = 0x016
SNAP_STATUS = 0x018
SNAP_INDEX = 0x019
SNAP_WORD = 0x01A
BIST_CTRL = 0x020
BIST_STATUS = 0x021
BIST_SNAP = 0x022
PORT_STATUS = 0xFFF
LINK_STATUS = 0x000
BIST_BANK = 0x001
BIST_LOOKUP = 0x004
LOOKUP = 0x100

# Writable fields of the staged and plain read-write registers
FIELD_MASKS = {
    CTRL: 0x1,
    THETA: 0x00FF01FF,
    PHI_WIN: 0x1F,
    ESUM_MIN: 0x1FFFF,
    ESUM_MAX: 0x1FFFF,
    PRESCALE + 0: 0xFFFF,
    PRESCALE + 1: 0xFFFF,
    PRESCALE + 2: 0xFFFF,
    PRESCALE + 3: 0xFFFF,
    THRESHOLD + 0: 0xFFF,
    THRESHOLD + 1: 0xFFF,
    THRESHOLD + 2: 0xFFF,
    THRESHOLD + 3: 0xFFF,
    SNAP_INDEX: 0xFF,
}
STAGED = [THETA, PHI_WIN, ESUM_MIN, ESUM_MAX] + \
    [PRESCALE + c for c in range(4)] + [THRESHOLD + k for k in range(4)]


def sector_base(k):
    return 0x200 * (k + 1)


def lookup_address(k, entry):
    return sector_base(k) + LOOKUP + entry


# Settings of one map

@dataclass
class Settings:
    theta_sum: int = 0
    theta_win: int = 0
    phi_win: int = 0
    esum_min: int = 0
    esum_max: int = 0
    prescale: list = field(default_factory=lambda: [0, 0, 0, 0])
    threshold: list = field(default_factory=lambda: [0, 0, 0, 0])

    @classmethod
    def from_registers(cls, registers):
        theta = registers[THETA]
        return cls(
            theta_sum=theta & 0x1FF,
            theta_win=(theta >> 16) & 0xFF,
            phi_win=registers[PHI_WIN] & 0x1F,
            esum_min=registers[ESUM_MIN] & 0x1FFFF,
            esum_max=registers[ESUM_MAX] & 0x1FFFF,
            prescale=[registers[PRESCALE + c] & 0xFFFF for c in range(4)],
            threshold=[registers[THRESHOLD + k] & 0xFFF for k in range(4)],
        )


# Link words and the calorimeter map

def energy_at(energy, row, column):
    if row < 0 or row >= ROWS:
        return 0
    return energy[row][column % COLUMNS]


def map_to_words(energy, timing=None):
    """Return words[k][72] for the four links of one map."""
    words = []
    for k in range(SECTORS):
        link = []
        for row in range(ROWS):
            for w in range(6):
                low = SECTOR_COLUMNS * k + 2 * w
                word = energy[row][low] | (energy[row][low + 1] << 16)
                if timing is not None:
                    word |= (timing[row][low] << 12) | (timing[row][low + 1] << 28)
                link.append(word)
        words.append(link)
    return words


def words_to_map(words):
    energy = [[0] * COLUMNS for _ in range(ROWS)]
    for k in range(SECTORS):
        for index, word in enumerate(words[k]):
            row, w = divmod(index, 6)
            low = SECTOR_COLUMNS * k + 2 * w
            energy[row][low] = word & 0xFFF
            energy[row][low + 1] = (word >> 16) & 0xFFF
    return energy


# Cluster finding

def is_seed(energy, row, column, threshold):
    centre = energy_at(energy, row, column)
    if centre <= threshold:
        return False
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            if dr == 0 and dc == 0:
                continue
            other = energy_at(energy, row + dr, column + dc)
            if dr == -1 or (dr == 0 and dc == -1):
                if centre < other:
                    return False
            elif centre <= other:
                return False
    return True


def cluster_sum(energy, row, column):
    """Return (T, theta_lab) of the seed at (row, column)."""
    rows = [sum(energy_at(energy, row + dr, column + dc) for dc in (-1, 0, 1))
            for dr in (-1, 0, 1)]
    up, centre, down = rows
    total = up + centre + down
    difference = down - up
    magnitude = sum(1 for k in range(1, 8) if 8 * abs(difference) >= k * total)
    if difference >= 0:
        theta_lab = 16 * row + 8 + magnitude
    else:
        theta_lab = 16 * row + 8 - magnitude
    return total, theta_lab


@dataclass
class Cluster:
    energy: int
    theta: int
    column: int
    region: int
    sector: int
    row: int
    theta_lab: int
    total: int

    @property
    def phi(self):
        return SECTOR_COLUMNS * self.sector + self.column


class UndefinedLookup(Exception):
    pass


def corrected_cluster(energy, k, row, column, lookup):
    total, theta_lab = cluster_sum(energy, row, SECTOR_COLUMNS * k + column)
    entry = lookup[theta_lab]
    if entry is None:
        raise UndefinedLookup(f"sector {k} lookup entry {theta_lab} is undefined")
    scale = (entry >> 8) & 0xFFF
    return Cluster(energy=min(65535, (total * scale) >> 8), theta=entry & 0xFF, column=column,
                   region=(entry >> 20) & 0x3, sector=k, row=row, theta_lab=theta_lab, total=total)


def sector_seeds(energy, k, threshold):
    return [(row, column) for row in range(ROWS) for column in range(SECTOR_COLUMNS)
            if is_seed(energy, row, SECTOR_COLUMNS * k + column, threshold)]


def find_clusters(energy, thresholds, lookups, n):
    """Return a list of four lists, each with at most n clusters in rank order."""
    sectors = []
    for k in range(SECTORS):
        found = [corrected_cluster(energy, k, row, column, lookups[k])
                 for row, column in sector_seeds(energy, k, thresholds[k])]
        # scan order already ascends, so a stable sort keeps the tie rule
        found.sort(key=lambda c: -c.energy)
        sectors.append(found[:n])
    return sectors


# Pair tests, classes and prescale

def pair_list(n):
    pairs = []
    for i in range(SECTORS * n):
        for j in range(i + 1, SECTORS * n):
            if i // n != j // n:
                pairs.append((i, j))
    return pairs


def pair_class(region_i, region_j):
    regions = {region_i, region_j}
    if 3 in regions:
        return None
    if regions == {0}:
        return 0
    if regions == {0, 1}:
        return 1
    if regions == {0, 2}:
        return 2
    if 0 not in regions:
        return 3
    return None


def delta_phi(first, second):
    return (first.phi - second.phi) % COLUMNS


def pair_matches(first, second, settings):
    if abs(first.theta + second.theta - settings.theta_sum) > settings.theta_win:
        return None
    if abs(delta_phi(first, second) - 24) > settings.phi_win:
        return None
    energy_sum = first.energy + second.energy
    if energy_sum < settings.esum_min or energy_sum > settings.esum_max:
        return None
    return pair_class(first.region, second.region)


def cluster_word(cluster):
    return (cluster.region << 30) | (cluster.phi << 24) | (cluster.theta << 16) | cluster.energy


def snapshot_record(map_number, pair_number, class_index, first, second):
    word0 = (map_number & 0xFFFF) | (pair_number << 16) | (class_index << 23)
    word3 = ((first.energy + second.energy) & 0x1FFFF) | \
        (((first.theta + second.theta) & 0x1FF) << 17) | (delta_phi(first, second) << 26)
    return (word0, cluster_word(first), cluster_word(second), word3)


@dataclass
class Judgement:
    veto_word: int
    summary: int
    matched: int
    vetoed: int
    pair_count: int
    records: list
    dropped: int
    clusters: list


# Whole block as software sees it

class Block:
    def __init__(self, n):
        self.n = n
        self.registers = {}
        self.lookups = [[None] * 256 for _ in range(SECTORS)]
        self.ring = [None] * RING_RECORDS
        self.core_reset()

    def core_reset(self):
        self.registers = {address: 0 for address in FIELD_MASKS}
        self.run = False
        self.status_alignment = False
        self.link_status = [0] * SECTORS
        self.map_count = 0
        self.veto_count = [0] * 4
        self.drop_count = 0
        self.prescale_counter = [0] * 4
        self.snap_next = 0
        self.snap_wrapped = False
        self.snap_hold = (0, 0, 0, 0)
        self.lookups = [[None] * 256 for _ in range(SECTORS)]
        self.ring = [None] * RING_RECORDS

    def start_bist(self):
        self.run = False
        self.registers[CTRL] = 0
        self.lookups = [[None] * 256 for _ in range(SECTORS)]
        self.ring = [None] * RING_RECORDS

    def settings(self):
        return Settings.from_registers(self.registers)

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address in FIELD_MASKS:
            self.registers[address] = value & FIELD_MASKS[address]
            if address == CTRL:
                self.run = bool(value & 1)
        elif address == STATUS:
            if value & 0x4:
                self.status_alignment = False
        elif address == COUNT_CLEAR:
            self.map_count = 0
            self.veto_count = [0] * 4
            self.drop_count = 0
        elif address == BIST_CTRL:
            if value & 1:
                self.start_bist()
        else:
            for k in range(SECTORS):
                offset = address - sector_base(k)
                if offset == LINK_STATUS:
                    self.link_status[k] &= ~value & 0x7
                elif LOOKUP <= offset < LOOKUP + 256:
                    self.lookups[k][offset - LOOKUP] = value

    def read(self, address):
        """Register value, or None where the value is undefined."""
        if address in FIELD_MASKS:
            return self.registers[address]
        if address == ID:
            return 0xBB5E0001 | (self.n << 8)
        if address == STATUS:
            return int(self.run) | (int(self.status_alignment) << 2)
        if address == MAP_COUNT:
            return self.map_count
        if VETO_COUNT <= address < VETO_COUNT + 4:
            return self.veto_count[address - VETO_COUNT]
        if address == DROP_COUNT:
            return self.drop_count
        if address == SNAP_STATUS:
            return self.snap_next | (int(self.snap_wrapped) << 8)
        if address == SNAP_WORD:
            record = self.ring[self.registers[SNAP_INDEX]]
            self.snap_hold = record if record is not None else (None,) * 4
            return self.snap_hold[0]
        if SNAP_WORD < address < SNAP_WORD + 4:
            return self.snap_hold[address - SNAP_WORD]
        for k in range(SECTORS):
            offset = address - sector_base(k)
            if offset == LINK_STATUS:
                return self.link_status[k]
            if LOOKUP <= offset < LOOKUP + 256:
                return self.lookups[k][offset - LOOKUP]
        return 0

    def judge(self, energy, settings, lookups=None, sectors=None):
        """Judge one map delivered by all four sectors and update the counters and the log."""
        if sectors is None:
            sectors = find_clusters(energy, settings.threshold, lookups or self.lookups, self.n)
        clusters = {}
        for k, found in enumerate(sectors):
            for rank, cluster in enumerate(found):
                clusters[self.n * k + rank] = cluster

        matched = 0
        pair_count = 0
        matched_pairs = []
        for number, (i, j) in enumerate(pair_list(self.n)):
            if i not in clusters or j not in clusters:
                continue
            class_index = pair_matches(clusters[i], clusters[j], settings)
            if class_index is None:
                continue
            matched |= 1 << class_index
            pair_count += 1
            matched_pairs.append((number, class_index, clusters[i], clusters[j]))

        vetoed = 0
        for c in range(4):
            if not matched >> c & 1:
                continue
            prescale = settings.prescale[c]
            if prescale == 0:
                vetoed |= 1 << c
            elif self.prescale_counter[c] + 1 >= prescale:
                self.prescale_counter[c] = 0
            else:
                vetoed |= 1 << c
                self.prescale_counter[c] += 1

        map_number = self.map_count
        veto_word = matched | (vetoed << 4) | (int(vetoed != 0) << 8) | \
            (min(15, pair_count) << 9) | ((map_number & 0x7) << 13)
        summary = 0
        for k, found in enumerate(sectors):
            if found:
                summary |= found[0].energy << (16 * k)

        records = []
        dropped = 0
        for number, class_index, first, second in matched_pairs:
            if not vetoed >> class_index & 1:
                continue
            if len(records) < RECORDS_PER_MAP:
                records.append(snapshot_record(map_number, number, class_index, first, second))
            else:
                dropped += 1

        for record in records:
            self.ring[self.snap_next] = record
            self.snap_next = (self.snap_next + 1) % RING_RECORDS
            if self.snap_next == 0:
                self.snap_wrapped = True
        self.map_count = (self.map_count + 1) & 0xFFFF
        for c in range(4):
            if vetoed >> c & 1:
                self.veto_count[c] = (self.veto_count[c] + 1) & 0xFFFF
        self.drop_count = (self.drop_count + dropped) & 0xFFFF

        return Judgement(veto_word=veto_word, summary=summary, matched=matched, vetoed=vetoed,
                         pair_count=pair_count, records=records, dropped=dropped,
                         clusters=sectors)


# Link receiver of one sector

class LinkReceiver:
    def __init__(self):
        self.words = None

    def step(self, valid, start, data, run):
        """Take one cycle and return (completed map words or None, error bits)."""
        if not run:
            self.words = None
            return None, 0
        errors = 0
        if self.words is None:
            if valid and start:
                self.words = [data]
            elif valid:
                errors |= 0x4
        elif not valid:
            self.words = None
            errors |= 0x1
        elif start:
            self.words = [data]
            errors |= 0x2
        else:
            self.words.append(data)
        if self.words is not None and len(self.words) == MAP_WORDS:
            done = self.words
            self.words = None
            return done, errors
        return None, errors


# MBIST

MARCH_C_MINUS = [
    ("up", ["w0"]),
    ("up", ["r0", "w1"]),
    ("up", ["r1", "w0"]),
    ("down", ["r0", "w1"]),
    ("down", ["r1", "w0"]),
    ("up", ["r0"]),
]


def march_word(value, width):
    """Column stripe background: even bits take the march value, odd bits its inverse."""
    word = 0
    for bit in range(width):
        if (bit % 2 == 0) == bool(value):
            word |= 1 << bit
    return word


def march_result(width, ports, faults):
    """BIST result register of one instance.

    faults is a list of (port, address, bit, value). A fault on port p forces that bit of
    every read through port p, and port None forces it through every port. Address None is
    every address."""
    memory = [0] * 256
    for port in range(ports):
        for order, operations in MARCH_C_MINUS:
            addresses = range(256) if order == "up" else range(255, -1, -1)
            for address in addresses:
                for operation in operations:
                    value = int(operation[1])
                    if operation[0] == "w":
                        memory[address] = march_word(value, width)
                        continue
                    data = memory[address]
                    for fault_port, fault_address, bit, forced in faults:
                        if fault_address in (None, address) and fault_port in (None, port):
                            data = (data & ~(1 << bit)) | (forced << bit)
                    if data != march_word(value, width):
                        return 0x3 | (port << 2) | (address << 8)
    return 0x1
