# Kopje-VXP reference model

from collections import deque
from dataclasses import dataclass, field

TILE_VOXELS = 2048
BANKS = 4
BANK_WORDS = 512
SLOTS = 4
SHIFT_MAX = 12
SORT_W = 16
QUEUE_DEPTH = 4
COUNTER_MASK = 0xFFFF_FFFF

RECORD_MASK = (1 << 29) - 1
SLOT_BITS = 53
END_OF_TILE = 1 << 38


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass(frozen=True)
class Config:
    origin_x: int = 0
    origin_y: int = 0
    origin_z: int = 0
    shift_x: int = 0
    shift_y: int = 0
    shift_z: int = 0
    static: bool = False

    def pack(self):
        word = (self.origin_x & 0xFFFF) | (self.origin_y & 0xFFFF) << 16 | (self.origin_z & 0xFFFF) << 32
        word |= (self.shift_x & 0xF) << 48 | (self.shift_y & 0xF) << 52 | (self.shift_z & 0xF) << 56
        return word | int(self.static) << 60

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFF, word >> 16 & 0xFFFF, word >> 32 & 0xFFFF,
                   word >> 48 & 0xF, word >> 52 & 0xF, word >> 56 & 0xF, bool(word >> 60 & 1))


def config_from_registers(origin_x, origin_y, origin_z, shift, mode):
    # Clamp each SHIFT field to 12 as the register does on a write
    shifts = [min(shift >> (4 * axis) & 0xF, SHIFT_MAX) for axis in range(3)]
    return Config(origin_x & 0xFFFF, origin_y & 0xFFFF, origin_z & 0xFFFF, *shifts, bool(mode & 1))


# Quantizer

def quantize_axis(coordinate, origin, shift, index_bits):
    """Return (voxel index, 7-bit local coordinate), or None when out of range."""
    rel = signed16(coordinate) - signed16(origin)
    assert -(1 << 16) <= rel < (1 << 16)
    if rel < 0 or rel >= (1 << index_bits) << shift:
        return None
    remainder = rel & ((1 << shift) - 1)
    return rel >> shift, (remainder << 7) >> shift


def morton_key(index_x, index_y, index_z):
    key = 0
    for bit in range(4):
        key |= (index_x >> bit & 1) << (3 * bit)
        key |= (index_y >> bit & 1) << (3 * bit + 1)
        if bit < 3:
            key |= (index_z >> bit & 1) << (3 * bit + 2)
    return key


def make_record(local_x, local_y, local_z, intensity):
    return local_x | local_y << 7 | local_z << 14 | (intensity & 0xFF) << 21


def record_fields(record):
    return record & 0x7F, record >> 7 & 0x7F, record >> 14 & 0x7F, record >> 21 & 0xFF


def quantize(config, tdata):
    """Return (key, record) of one point, or None when it is dropped."""
    x_axis = quantize_axis(tdata, config.origin_x, config.shift_x, 4)
    y_axis = quantize_axis(tdata >> 16, config.origin_y, config.shift_y, 4)
    z_axis = quantize_axis(tdata >> 32, config.origin_z, config.shift_z, 3)
    if x_axis is None or y_axis is None or z_axis is None:
        return None
    key = morton_key(x_axis[0], y_axis[0], z_axis[0])
    return key, make_record(x_axis[1], y_axis[1], z_axis[1], tdata >> 48)


# Batch, sort and serializer

def make_batches(points, sort_w):
    """Split the in-range points of one tile into batches of at most sort_w points."""
    batches = [points[start:start + sort_w] for start in range(0, len(points), sort_w)]
    return batches or [[]]


def sort_batch(batch):
    order = sorted(range(len(batch)), key=lambda index: (batch[index][0], index))
    return [batch[index] for index in order]


def serialize(points, sort_w):
    stream = []
    for batch in make_batches(points, sort_w):
        stream.extend(sort_batch(batch))
    return stream


# Distributor

def bus_beats(stream):
    """Return the distribution bus of one tile in order as (bank valids, beat), the token last."""
    beats = [(1 << (key & 3), (key >> 2) << 29 | record) for key, record in stream]
    beats.append(((1 << BANKS) - 1, END_OF_TILE))
    return beats


def distribute(bus):
    """Return the distribution beats of each bank, each ending with the end-of-tile token."""
    banks = [[] for _ in range(BANKS)]
    for valids, beat in bus:
        for bank in range(BANKS):
            if valids >> bank & 1:
                banks[bank].append(beat)
    return banks


# Voxel word

def word_count(word):
    return word >> 116 & 0x7


def word_slot(word, slot):
    return word >> (29 * slot) & RECORD_MASK


def insert_record(word, record):
    """Return (new word, overflow) after one read-modify-write."""
    count = word_count(word)
    if count == SLOTS:
        return word | 1 << 119, True
    word |= record << (29 * count)
    word = (word & ~(0x7 << 116)) | (count + 1) << 116
    return word, False


def fill_bank(memory, beats):
    """Fill one bank buffer from its distribution beats and return the overflow count."""
    overflows = 0
    for beat in beats:
        if beat & END_OF_TILE:
            break
        address = beat >> 29 & 0x1FF
        memory[address], overflow = insert_record(memory[address], beat & RECORD_MASK)
        overflows += overflow
    return overflows


# Drain

def voxel_mean(values):
    count = len(values)
    return (sum(values) + count // 2) // count


def drain_word(word):
    """Return (drain beat, slot mask) of one voxel word."""
    count = word_count(word)
    records = [word_slot(word, slot) for slot in range(count)]
    if not records:
        return 0, 0
    fields = [record_fields(record) for record in records]
    means = [voxel_mean([field[axis] for field in fields]) for axis in range(3)]
    beat = 0
    for slot, (record, field) in enumerate(zip(records, fields)):
        value = record
        for axis in range(3):
            offset = field[axis] - means[axis]
            assert -127 <= offset <= 127
            value |= (offset & 0xFF) << (29 + 8 * axis)
        beat |= value << (SLOT_BITS * slot)
    return beat, (1 << count) - 1


def drain_bank(memory):
    """Drain one bank buffer in address order, writing zero back."""
    voxels = []
    for address in range(BANK_WORDS):
        voxels.append(drain_word(memory[address]))
        memory[address] = 0
    return voxels


# Merge

def merge(drains):
    return [drains[key % BANKS][key // BANKS] for key in range(TILE_VOXELS)]


def output_beat(beat, mask):
    """Expand a drain beat to vx_tdata by adding the zero top bits of every slot."""
    data = 0
    for slot in range(SLOTS):
        data |= (beat >> (SLOT_BITS * slot) & ((1 << SLOT_BITS) - 1)) << (64 * slot)
    return data, mask


# Configuration queue

class ConfigQueue:
    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = deque()
        self.crossing = deque()
        self.current = None

    def commit(self, config):
        # Hold commits beyond the queue depth in the crossing, as a full queue does not take them
        self.crossing.append(config)
        self.refill()

    def refill(self):
        while self.crossing and len(self.entries) < QUEUE_DEPTH:
            self.entries.append(self.crossing.popleft())

    def level(self):
        return len(self.entries)

    def start_tile(self):
        """Return the configuration of a new tile, or None when the tile must wait."""
        if self.entries:
            self.current = self.entries.popleft()
            self.refill()
        elif self.current is None or not self.current.static:
            return None
        return self.current


# Tile pipeline

@dataclass
class TileResult:
    config: Config
    beats: int
    drops: int
    overflows: list
    voxels: list
    bus: list = field(default_factory=list)


def pack_tile(config, beats, sort_w=SORT_W, buffers=None):
    """Run one tile of (tdata, tlast) beats through quantizer, sort, banks, drain and merge."""
    points = []
    drops = 0
    for tdata, _ in beats:
        point = quantize(config, tdata)
        if point is None:
            drops += 1
        else:
            points.append(point)

    if buffers is None:
        buffers = [[0] * BANK_WORDS for _ in range(BANKS)]
    for memory in buffers:
        assert not any(memory), "bank buffer not empty at fill"

    bus = bus_beats(serialize(points, sort_w))
    bank_beats = distribute(bus)
    overflows = [fill_bank(buffers[bank], bank_beats[bank]) for bank in range(BANKS)]
    drains = [drain_bank(memory) for memory in buffers]
    return TileResult(config, len(beats), drops, overflows, merge(drains), bus)


def pack_tile_direct(config, beats):
    """Pack one tile in arrival order with no sort or banks, for cross-checking."""
    slots = [[] for _ in range(TILE_VOXELS)]
    overflows = [0] * BANKS
    drops = 0
    for tdata, _ in beats:
        point = quantize(config, tdata)
        if point is None:
            drops += 1
        elif len(slots[point[0]]) == SLOTS:
            overflows[point[0] & 3] += 1
        else:
            slots[point[0]].append(point[1])

    voxels = []
    for records in slots:
        word = 0
        for record in records:
            word, _ = insert_record(word, record)
        voxels.append(drain_word(word))
    return TileResult(config, len(beats), drops, overflows, voxels)


# Core

class Model:
    """Core side of the block: configuration queue, tile stream, double-buffered banks, counters."""

    def __init__(self, sort_w=SORT_W):
        self.sort_w = sort_w
        self.last_commit = None
        self.tiles = []
        self.core_reset(resend_static=False)

    def core_reset(self, resend_static=True):
        # Drop the open tile, queue, current configuration and counters, then resend a static commit
        self.queue = ConfigQueue()
        self.buffers = [[[0] * BANK_WORDS for _ in range(BANKS)] for _ in range(2)]
        self.fill_buffer = 0
        self.open_config = None
        self.open_beats = []
        self.waiting = []
        self.started = 0
        self.drops = 0
        self.overflows = [0] * BANKS
        if resend_static and self.last_commit is not None and self.last_commit.static:
            self.queue.commit(self.last_commit)

    def register_reset(self):
        self.last_commit = None

    def commit(self, config):
        self.last_commit = config
        self.queue.commit(config)
        if self.waiting:
            beats, self.waiting = self.waiting, []
            for tdata, tlast in beats:
                self.beat(tdata, tlast)

    def beat(self, tdata, tlast):
        if self.waiting:
            self.waiting.append((tdata, tlast))
            return
        if self.open_config is None:
            config = self.queue.start_tile()
            if config is None:
                self.waiting.append((tdata, tlast))
                return
            self.open_config = config
            self.started = (self.started + 1) & COUNTER_MASK

        self.open_beats.append((tdata, tlast))
        if tlast:
            self.close_tile()

    def close_tile(self):
        result = pack_tile(self.open_config, self.open_beats, self.sort_w, self.buffers[self.fill_buffer])
        self.fill_buffer ^= 1
        self.drops = (self.drops + result.drops) & COUNTER_MASK
        for bank in range(BANKS):
            self.overflows[bank] = (self.overflows[bank] + result.overflows[bank]) & COUNTER_MASK
        self.tiles.append(result)
        self.open_config = None
        self.open_beats = []

    def counters(self):
        return {"TILES": self.started, "DROPS": self.drops,
                **{f"OVERFLOW{bank}": self.overflows[bank] for bank in range(BANKS)},
                "QUEUE": self.queue.level()}
