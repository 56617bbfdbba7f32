# Generator of the test cases in tests/cases

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vxp_model as vxp
from vxp_model import Config

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
MAX_TILES = 16
MAX_BEATS = 20000
INDEX_BITS = (4, 4, 3)


# Point construction

def tdata_of(x, y, z, intensity, filler):
    return (x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32 | (intensity & 0xFF) << 48 | (filler & 0xFF) << 56


def origins(config):
    return config.origin_x, config.origin_y, config.origin_z


def shifts(config):
    return config.shift_x, config.shift_y, config.shift_z


def point_from_rel(rng, config, rel):
    coords = [(origin + value) & 0xFFFF for origin, value in zip(origins(config), rel)]
    return tdata_of(*coords, rng.getrandbits(8), rng.getrandbits(8))


def random_voxel(rng):
    return tuple(rng.randrange(1 << bits) for bits in INDEX_BITS)


def point_in_voxel(rng, config, voxel, local=None):
    """Return a point in the given voxel, at a random place or at the given 7-bit local position."""
    rel = []
    for index, shift, axis in zip(voxel, shifts(config), range(3)):
        if local is None:
            offset = rng.randrange(1 << shift)
        else:
            offset = (local[axis] << shift) >> 7
        rel.append((index << shift) + offset)
    return point_from_rel(rng, config, rel)


def random_point(rng, config):
    # Retry a few times, because the part of a tile beyond 0x7FFF holds no reachable coordinate
    for _ in range(16):
        point = point_in_voxel(rng, config, random_voxel(rng))
        if vxp.quantize(config, point) is not None:
            break
    return point


def random_rel(rng, config):
    return [rng.randrange((1 << bits) << shift) for bits, shift in zip(INDEX_BITS, shifts(config))]


def edge_points(rng, config):
    """Return points just inside and just outside the tile on both sides of every axis."""
    points = []
    for axis in range(3):
        limit = (1 << INDEX_BITS[axis]) << shifts(config)[axis]
        for value in (-1, 0, limit - 1, limit):
            if value > 0xFFFF:
                continue
            rel = random_rel(rng, config)
            rel[axis] = value
            points.append(point_from_rel(rng, config, rel))
    return points


def key_voxel(key):
    voxel = [0, 0, 0]
    for bit in range(11):
        voxel[bit % 3] |= (key >> bit & 1) << (bit // 3)
    return tuple(voxel)


def is_dropped(config, tdata):
    return vxp.quantize(config, tdata) is None


# Workload

def case_workload(rng):
    tiles = []
    origin_x, origin_y, origin_z = 0xF000, 0xFC00, 0xFE00
    tile_shifts = [7, 7, 5, 7, 7, 9, 7, 7]
    for shift in tile_shifts:
        config = Config(origin_x, origin_y, origin_z, shift, shift, shift)
        tiles.append((config, [random_point(rng, config) for _ in range(2048)]))
        origin_x = (origin_x + (16 << shift)) & 0xFFFF
    return tiles


# Merge

def run_points(rng, config, runs, avoid=()):
    """Return points for a list of run lengths, each run to one voxel and never the previous one."""
    points = []
    voxels_used = []
    previous = None
    for length in runs:
        while True:
            if voxels_used and rng.random() < 0.1:
                voxel = rng.choice(voxels_used)
            elif previous is not None and rng.random() < 0.4:
                # Stay in the previous bank so that the held word is evicted
                key = (rng.randrange(512) << 2) | (vxp.morton_key(*previous) & 3)
                voxel = key_voxel(key)
            else:
                voxel = random_voxel(rng)
            if voxel != previous and vxp.morton_key(*voxel) not in avoid:
                break
        voxels_used.append(voxel)
        points.extend(point_in_voxel(rng, config, voxel) for _ in range(length))
        previous = voxel
    return points


def random_runs(rng, total):
    runs = []
    while sum(runs) < total:
        runs.append(rng.randint(1, 8))
    return runs


def case_merge(rng):
    tiles = []
    corner_keys = [2044, 2045, 2046, 2047]

    # Tile 0: runs across positions 15/16 and 31/32
    config = Config(0x0100, 0x0200, 0x0300, 7, 7, 7)
    runs = [3, 1, 2, 8, 4, 5, 7, 6] + random_runs(rng, 260)
    tiles.append((config, run_points(rng, config, runs)))

    # Tile 1: overflowing runs across the same boundaries
    config = Config(0x0900, 0x0200, 0x0300, 7, 6, 8)
    runs = [6, 6, 8, 4, 6, 8] + random_runs(rng, 300)
    tiles.append((config, run_points(rng, config, runs)))

    # Tile 2: last point of every bank to a new voxel at address 511
    config = Config(0x1100, 0x0200, 0x0300, 7, 7, 7)
    points = run_points(rng, config, random_runs(rng, 260), avoid=corner_keys)[:243]
    points += [point_in_voxel(rng, config, key_voxel(key)) for key in (2045, 2047, 2044, 2046)]
    tiles.append((config, points))

    # Tile 3: first points to the same keys
    config = Config(0x1900, 0x0200, 0x0300, 7, 7, 7)
    points = [point_in_voxel(rng, config, key_voxel(key)) for key in (2047, 2047, 2044, 2046, 2045, 2044)]
    points += run_points(rng, config, random_runs(rng, 200))
    tiles.append((config, points))
    return tiles


# Range

def extreme_voxel(rng, config, voxel):
    corners = [(0, 0, 0), (127, 127, 127), (0, 127, 0), (127, 0, 127)]
    return [point_in_voxel(rng, config, voxel, local) for local in corners]


def case_range(rng):
    tiles = []

    # Tile 0: both sides of 0x0000
    config = Config(0xFFF0, 0xFFF0, 0xFFF8, 7, 7, 7)
    points = [tdata_of(0x0010, 0x0000, 0x0000, 0x5A, 0xA5)]
    assert vxp.quantize(config, points[0]) == (0, vxp.make_record(32, 16, 8, 0x5A))
    points += [tdata_of(x, 0xFFFF, 0x0001, rng.getrandbits(8), rng.getrandbits(8)) for x in (0xFFFF, 0x0000, 0x0001)]
    points += edge_points(rng, config)
    points += extreme_voxel(rng, config, (15, 15, 7))
    points += [random_point(rng, config) for _ in range(40)]
    rng.shuffle(points)
    points.append(random_point(rng, config))
    tiles.append((config, points))

    # Tile 1: origins at 0x7FFF, 0x8000 and 0xFFFF, ending with a dropped beat
    config = Config(0x7FFF, 0x8000, 0xFFFF, 0, 7, 3)
    points = []
    for x in (0x7FFF, 0x8000, 0x8001, 0x800E, 0x7FFE):
        for y in (0x8000, 0x7FFF, 0x87FF, 0x8800):
            for z in (0xFFFF, 0x0000, 0xFFFE, 0x003E, 0x003F):
                points.append(tdata_of(x, y, z, rng.getrandbits(8), rng.getrandbits(8)))
    points += edge_points(rng, config)
    points += [random_point(rng, config) for _ in range(30)]
    rng.shuffle(points)
    points.append(tdata_of(0x8000, 0x8000, 0xFFFF, 0x11, 0x22))
    tiles.append((config, points))

    # Tile 2: only dropped points
    config = Config(0x0000, 0x0000, 0x0000, 4, 4, 4)
    points = [point for point in edge_points(rng, config) if is_dropped(config, point)]
    tiles.append((config, points))

    # Tile 3: shift 12 on every axis, both sides of 0x8000
    config = Config(0x8000, 0x8000, 0x0000, 12, 12, 12)
    points = []
    for x in (0x7FFF, 0x8000, 0x0000, 0xFFFF):
        for z in (0x7FFF, 0x8000, 0xFFFF, 0x0000):
            points.append(tdata_of(x, x ^ 0x8000, z, rng.getrandbits(8), rng.getrandbits(8)))
    points += edge_points(rng, config)
    points += [random_point(rng, config) for _ in range(30)]
    rng.shuffle(points)
    tiles.append((config, points))

    # Tile 4: origins at 0x0000, 0xFFFF and 0x8000
    config = Config(0x0000, 0xFFFF, 0x8000, 12, 0, 12)
    points = []
    for x in (0x0000, 0x7FFF, 0x8000, 0xFFFF):
        for z in (0x8000, 0xFFFF, 0x0000, 0x7FFF):
            points.append(tdata_of(x, 0xFFFF, z, rng.getrandbits(8), rng.getrandbits(8)))
    points += edge_points(rng, config)
    points += [random_point(rng, config) for _ in range(30)]
    rng.shuffle(points)
    tiles.append((config, points))

    # Tile 5: shift 0 on every axis, so that a few voxels overflow
    config = Config(0x0005, 0xFFFB, 0x0000, 0, 0, 0)
    hot = [random_voxel(rng) for _ in range(4)]
    points = [point_in_voxel(rng, config, rng.choice(hot)) for _ in range(40)]
    points += edge_points(rng, config)
    rng.shuffle(points)
    tiles.append((config, points))
    return tiles


# Partial

def hot_points(rng, config, count, hot):
    points = []
    for _ in range(count):
        if rng.random() < 0.7:
            points.append(point_in_voxel(rng, config, rng.choice(hot)))
        else:
            points.append(random_point(rng, config))
    return points


def case_partial(rng):
    tiles = []
    for index, size in enumerate([1, 2, 15, 16, 17, 33, 1, 1, 1, 0, 16]):
        config = Config((0x0400 * index) & 0xFFFF, 0xFF00, 0x0080, 7, 7 - index % 3, 7)
        if size == 0:
            # Empty tile of one dropped beat
            points = [point_from_rel(rng, config, [-5, 3, 3])]
        else:
            hot = [random_voxel(rng) for _ in range(3)]
            points = hot_points(rng, config, size, hot)
            if size == 17:
                points[8] = point_from_rel(rng, config, [3, -1, 3])
        tiles.append((config, points))
    return tiles


# Random

def random_config(rng, static=False):
    return Config(rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16),
                  rng.randint(0, 12), rng.randint(0, 12), rng.randint(0, 12), static)


def mixed_points(rng, config, count, out_fraction):
    hot = [random_voxel(rng) for _ in range(8)]
    points = []
    for _ in range(count):
        draw = rng.random()
        if draw < out_fraction:
            points.append(tdata_of(rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16),
                                   rng.getrandbits(8), rng.getrandbits(8)))
        elif draw < out_fraction + 0.15:
            points.append(point_in_voxel(rng, config, rng.choice(hot)))
        else:
            points.append(random_point(rng, config))
    return points


def case_random(rng):
    tiles = []
    for _ in range(6):
        config = random_config(rng)
        tiles.append((config, mixed_points(rng, config, rng.randint(100, 2048), 0.25)))
    return tiles


# Static

def case_static(rng):
    shared = random_config(rng, static=True)
    configs = [shared, shared, shared, random_config(rng, static=True), random_config(rng), random_config(rng)]
    return [(config, mixed_points(rng, config, rng.randint(50, 600), 0.1)) for config in configs]


# Backlog

def bank_points(rng, config, bank, count):
    """Return points to distinct voxels of one bank."""
    addresses = rng.sample(range(512), count)
    return [point_in_voxel(rng, config, key_voxel(address << 2 | bank)) for address in addresses]


def case_backlog(rng):
    # Each tile spans 0x800 on x at shift 7 and starts 0x1000 after the one before, so a point
    # quantized with another tile's configuration is dropped
    configs = [Config(0x1000 * index, 0x0400, 0xFC00, 7, 6, 5) for index in range(16)]
    tiles = []

    # Tiles 0 and 1 fill both buffers, and tile 2 fills the FIFO of bank 0, so that its end of tile
    # waits for a credit of that bank
    tiles.append((configs[0], [random_point(rng, configs[0]) for _ in range(3)]))
    tiles.append((configs[1], [random_point(rng, configs[1]) for _ in range(2)]))
    tiles.append((configs[2], bank_points(rng, configs[2], 0, 16)))

    # One-beat tiles that queue behind tile 2, then a longer tile
    for config in configs[3:15]:
        tiles.append((config, [random_point(rng, config)]))
    tiles.append((configs[15], mixed_points(rng, configs[15], 300, 0.1)))
    return tiles


CASES = [
    ("workload", case_workload, 1),
    ("merge", case_merge, 2),
    ("range", case_range, 3),
    ("partial", case_partial, 4),
    ("random", case_random, 5),
    ("static", case_static, 6),
    ("backlog", case_backlog, 7),
]


# Model run

def run_case(tiles, sort_w):
    """Commit and stream the tiles as the testbench does and return the model's tile results."""
    model = vxp.Model(sort_w)
    previous = None
    for config, points in tiles:
        if not config.static or config != previous:
            model.commit(config)
        previous = config
        for index, tdata in enumerate(points):
            model.beat(tdata, index == len(points) - 1)
    assert not model.waiting and not model.open_beats
    assert len(model.tiles) == len(tiles)
    return model


def check_case(name, tiles, model):
    assert 1 <= len(tiles) <= MAX_TILES, name
    assert sum(len(points) for _, points in tiles) <= MAX_BEATS, name
    for (config, points), result in zip(tiles, model.tiles):
        assert 1 <= len(points) <= 0xFFFF
        assert result.config == config, f"{name}: tile took {result.config}, expected {config}"
        direct = vxp.pack_tile_direct(config, [(tdata, False) for tdata in points])
        assert (direct.voxels, direct.drops, direct.overflows) == (result.voxels, result.drops, result.overflows)

    for result in model.tiles:
        check_bus(name, result.bus, model.sort_w)

    other = run_case(tiles, 8 if model.sort_w != 8 else 16)
    assert [result.voxels for result in other.tiles] == [result.voxels for result in model.tiles]


def check_bus(name, bus, sort_w):
    """Check that the bus holds sorted batches of sort_w points at most and ends with the token."""
    assert bus[-1] == ((1 << vxp.BANKS) - 1, vxp.END_OF_TILE), name
    keys = [(beat >> 29 & 0x1FF) << 2 | valids.bit_length() - 1 for valids, beat in bus[:-1]]
    assert all(valids in (1, 2, 4, 8) for valids, _ in bus[:-1]), name
    for start in range(0, len(keys), sort_w):
        batch = keys[start:start + sort_w]
        assert batch == sorted(batch), name


# Output files

def write_lines(path, lines, digits, header=()):
    lines = list(lines) + ["f" * digits]
    assert all(len(line) == digits for line in lines)
    path.write_text("".join(f"// {line}\n" for line in header) + "\n".join(lines) + "\n")


def write_case(folder, tiles, model):
    folder.mkdir(parents=True, exist_ok=True)

    write_lines(folder / "tiles.hex",
                (f"{len(points) << 64 | config.pack():020x}" for config, points in tiles), 20)

    points_lines = []
    for _, points in tiles:
        for index, tdata in enumerate(points):
            points_lines.append(f"{int(index == len(points) - 1) << 64 | tdata:017x}")
    write_lines(folder / "points.hex", points_lines, 17)

    voxel_lines = []
    for tile, result in enumerate(model.tiles):
        for key, (beat, mask) in enumerate(result.voxels):
            if mask:
                voxel_lines.append(f"{tile << 240 | key << 224 | mask << 216 | beat:064x}")
    write_lines(folder / "voxels.hex", voxel_lines, 64)

    count_lines = []
    for result in model.tiles:
        value = result.drops << 128
        for bank in range(vxp.BANKS):
            value |= result.overflows[bank] << (32 * bank)
        count_lines.append(f"{value:040x}")
    write_lines(folder / "counts.hex", count_lines, 40)

    bus_lines = []
    for tile, result in enumerate(model.tiles):
        for valids, beat in result.bus:
            bus_lines.append(f"{tile << 48 | valids << 40 | beat:016x}")
    write_lines(folder / "dist.hex", bus_lines, 16,
                header=[f"Generated by model/gen_cases.py from the reference model (case {folder.name}).",
                        "Do not edit. Distribution bus in order: [63:48] tile, [43:40] bank valids, [38:0] beat."])
    return len(voxel_lines)


# Directed checks

def check_quantizer():
    assert vxp.quantize_axis(0x0010, 0xFFF0, 7, 4) == (0, 32)
    assert vxp.quantize_axis(0xFFEF, 0xFFF0, 7, 4) is None
    assert vxp.quantize_axis(0x07EF, 0xFFF0, 7, 4) == (15, 127)
    assert vxp.quantize_axis(0x07F0, 0xFFF0, 7, 4) is None
    assert vxp.quantize_axis(0x7FFF, 0x7FF0, 7, 4) == (0, 15)
    assert vxp.quantize_axis(0x8000, 0x7FF0, 7, 4) is None
    assert vxp.quantize_axis(0x8000, 0x7FFF, 0, 4) is None
    assert vxp.quantize_axis(0x7FFF, 0x8000, 12, 4) == (15, 127)
    assert vxp.quantize_axis(0x7FFF, 0x0000, 12, 3) == (7, 127)
    assert vxp.quantize_axis(0x8000, 0x0000, 12, 3) is None
    assert vxp.quantize_axis(0x000F, 0x0000, 0, 4) == (15, 0)
    assert vxp.quantize_axis(0x0005, 0x0000, 3, 4) == (0, 80)
    assert vxp.quantize_axis(0x01FF, 0x0000, 9, 4) == (0, 127)
    assert vxp.quantize_axis(0x0400, 0x0000, 7, 3) is None
    assert vxp.config_from_registers(0, 0, 0, 0xFD5, 1) == Config(0, 0, 0, 5, 12, 12, True)


def check_morton():
    assert vxp.morton_key(1, 0, 0) == 1
    assert vxp.morton_key(0, 1, 0) == 2
    assert vxp.morton_key(0, 0, 1) == 4
    assert vxp.morton_key(8, 0, 0) == 512
    assert vxp.morton_key(0, 8, 0) == 1024
    assert vxp.morton_key(0, 0, 4) == 256
    assert vxp.morton_key(15, 15, 7) == 2047
    assert all(vxp.morton_key(*key_voxel(key)) == key for key in range(vxp.TILE_VOXELS))


def check_drain():
    config = Config(0, 0, 0, 7, 7, 7)

    def pack(locals_xyz, voxel=(1, 0, 0)):
        beats = [(point_in_voxel(random.Random(0), config, voxel, local), False) for local in locals_xyz]
        return vxp.pack_tile(config, beats)

    # Check means rounded half up and offsets in two's complement
    result = pack([(0, 10, 127), (1, 10, 0)])
    beat, mask = result.voxels[1]
    assert mask == 0b0011
    slot0, slot1 = beat & ((1 << 53) - 1), beat >> 53 & ((1 << 53) - 1)
    assert slot0 >> 29 == 0xFF | 0x00 << 8 | 0x3F << 16
    assert slot1 >> 29 == 0x00 | 0x00 << 8 | 0xC0 << 16
    assert beat >> 106 == 0

    result = pack([(0, 0, 0), (0, 0, 0), (1, 0, 0)])
    assert result.voxels[1][0] >> 29 & 0xFF == 0
    result = pack([(0, 0, 0), (0, 0, 0), (127, 0, 0), (127, 0, 0)])
    assert [result.voxels[1][0] >> (53 * slot + 29) & 0xFF for slot in range(4)] == [0xC0, 0xC0, 63, 63]

    # Check overflow and arrival order of the slots
    locals_xyz = [(slot * 20, 0, 0) for slot in range(6)]
    result = pack(locals_xyz, voxel=(0, 1, 0))
    beat, mask = result.voxels[2]
    assert mask == 0b1111 and result.overflows == [0, 0, 2, 0]
    assert [beat >> (53 * slot) & 0x7F for slot in range(4)] == [0, 20, 40, 60]
    word = 0
    for _ in range(5):
        word, overflow = vxp.insert_record(word, 1)
    assert overflow and word >> 119 & 1 and vxp.word_count(word) == 4

    # Check the zero top bits of every output slot
    data, mask = vxp.output_beat(beat, mask)
    assert [data >> (64 * slot) & 0x7F for slot in range(4)] == [0, 20, 40, 60]
    assert all(data >> (64 * slot + 53) & 0x7FF == 0 for slot in range(4))


def check_queue():
    model = vxp.Model()
    per_tile = Config(1, 2, 3, 7, 7, 7)
    static = Config(4, 5, 6, 7, 7, 7, True)

    # Check that a tile waits for its commit in per-tile mode
    model.beat(0, True)
    assert model.waiting and model.started == 0
    model.commit(per_tile)
    assert not model.waiting and model.tiles[-1].config == per_tile

    # Check that a static configuration stays in force
    model.commit(static)
    for _ in range(3):
        model.beat(0, True)
    assert [tile.config for tile in model.tiles[1:]] == [static] * 3

    # Check the queue depth and the order of entries
    for index in range(6):
        model.commit(Config(index))
    assert model.queue.level() == 4 and len(model.queue.crossing) == 2
    for _ in range(6):
        model.beat(0, True)
    assert [tile.config.origin_x for tile in model.tiles[4:]] == list(range(6))
    model.beat(0, True)
    assert model.waiting

    # Check the static resend at a core reset
    model.commit(static)
    assert model.counters()["TILES"] == 11
    model.core_reset()
    assert model.queue.level() == 1 and model.counters()["TILES"] == 0

    # Check that a register reset forgets the static commit
    model.register_reset()
    model.core_reset()
    assert model.queue.level() == 0


def self_check():
    check_quantizer()
    check_morton()
    check_drain()
    check_queue()


def main():
    parser = argparse.ArgumentParser(description="Write the Kopje-VXP test cases.")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="output folder (default tests/cases)")
    parser.add_argument("--sort-w", type=int, default=vxp.SORT_W, choices=(8, 16))
    parser.add_argument("cases", nargs="*", help="case names (default all)")
    arguments = parser.parse_args()

    print("checking model")
    self_check()

    total = 0
    for name, build, seed in CASES:
        if arguments.cases and name not in arguments.cases:
            continue
        tiles = build(random.Random(seed))
        model = run_case(tiles, arguments.sort_w)
        check_case(name, tiles, model)
        voxels = write_case(arguments.out / name, tiles, model)
        beats = sum(len(points) for _, points in tiles)
        drops = sum(result.drops for result in model.tiles)
        overflows = sum(sum(result.overflows) for result in model.tiles)
        size = sum(path.stat().st_size for path in (arguments.out / name).glob("*.hex"))
        total += size
        print(f"{name:9s} {len(tiles):2d} tiles {beats:6d} beats {drops:5d} dropped "
              f"{overflows:4d} overflows {voxels:6d} voxels {size / 1024:7.1f} KiB")
    print(f"total {total / 1024:.1f} KiB in {arguments.out}")


if __name__ == "__main__":
    main()
