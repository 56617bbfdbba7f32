diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -158,6 +158,113 @@
     points = [point_in_voxel(rng, config, key_voxel(key)) for key in (2047, 2047, 2044, 2046, 2045, 2044)]
     points += run_points(rng, config, random_runs(rng, 200))
     tiles.append((config, points))
+
+    tiles += mark_tiles(rng)
+    return tiles
+
+
+# Overflow marks
+
+def key_points(rng, config, keys):
+    return [point_in_voxel(rng, config, key_voxel(key)) for key in keys]
+
+
+def single_keys(rng, count, avoid, banks=range(4), low=4, high=2044):
+    """Return distinct keys between low and high in the given banks, none of them in avoid."""
+    pool = [key for key in range(low, high) if key & 3 in banks and key not in avoid]
+    keys = rng.sample(pool, count)
+    avoid.update(keys)
+    return keys
+
+
+def batch_rounds(rng, config, rounds, avoid):
+    """Return one batch of SORT_W points for each list of keys in rounds, padded with single points.
+
+    Each key comes once a batch, and the pads of its bank include a smaller key, which the sort
+    puts first. The fill engine so takes another voxel between any two points to that key and must
+    read the word back.
+    """
+    points = []
+    for keys in rounds:
+        pads = []
+        for bank in sorted({key & 3 for key in keys}):
+            bottom = min(key for key in keys if key & 3 == bank)
+            pads += single_keys(rng, 1, avoid, [bank], high=bottom)
+        pads += single_keys(rng, vxp.SORT_W - len(keys) - len(pads), avoid)
+        batch = key_points(rng, config, pads)
+        rng.shuffle(batch)
+        points += batch + key_points(rng, config, keys)
+    return points
+
+
+def repeated(keys, counts):
+    return [key for key, count in zip(keys, counts) for _ in range(count)]
+
+
+def mark_tiles(rng):
+    corner_keys = [0, 1, 2, 3, 2044, 2045, 2046, 2047]
+    held = [5, 9, 13, 17]
+    evicted = [101, 105, 109, 113]
+    even = Config(0x2100, 0x0A00, 0x0500, 7, 7, 7)
+    odd = Config(0x2900, 0x0A00, 0x0500, 7, 6, 5)
+    tiles = []
+
+    # Tile 4: keys 0 to 3 overflow in runs, keys 2044 to 2047 once a batch, key 2047 last
+    avoid = set(corner_keys)
+    points = key_points(rng, even, repeated(corner_keys[:4], (5, 6, 9, 5)))
+    points += key_points(rng, even, single_keys(rng, 2 * vxp.SORT_W - len(points), avoid))
+    points += batch_rounds(rng, even, [corner_keys[4:]] * 5, avoid)
+    tiles.append((even, points))
+
+    # Tile 5: 4, 5, 6 and 9 points to one voxel, once a batch and in runs, and the corners full
+    avoid = set(corner_keys + held + evicted)
+    counts = dict(zip(evicted, (4, 5, 6, 9)))
+    rounds = [[key for key in evicted if counts[key] > index] for index in range(9)]
+    points = batch_rounds(rng, odd, rounds, avoid)
+    points += key_points(rng, odd, repeated(held, (4, 5, 6, 9)))
+    points += key_points(rng, odd, repeated(corner_keys, [4] * 8))
+    tiles.append((odd, points))
+
+    # Tile 6: the buffer of tile 4 again, every corner with four points at most, key 2047 last
+    avoid = set(corner_keys + held)
+    points = key_points(rng, even, repeated(corner_keys[:4], (4, 3, 1, 2)) + held)
+    points += key_points(rng, even, single_keys(rng, 20, avoid))
+    points += key_points(rng, even, repeated(corner_keys[4:], (2, 4, 1, 4)))
+    tiles.append((even, points))
+
+    # Tile 7: the buffer of tile 5 again, with four points at most on its full voxels
+    avoid = set(evicted + held)
+    points = key_points(rng, odd, repeated(evicted, (4, 4, 3, 1)))
+    points += key_points(rng, odd, repeated(held, [4] * 4))
+    points += key_points(rng, odd, single_keys(rng, 20, avoid))
+    rng.shuffle(points)
+    tiles.append((odd, points))
+    return tiles
+
+
+def count_points(rng, config, counts, runs):
+    """Return counts[key] points to each key, in runs to one voxel or in random order."""
+    keys = list(counts)
+    rng.shuffle(keys)
+    points = key_points(rng, config, repeated(keys, [counts[key] for key in keys]))
+    if not runs:
+        rng.shuffle(points)
+    return points
+
+
+def dense_mark_tiles(rng):
+    """Return four tiles over keys 0 to 255: two with many full voxels, then two with none of them full."""
+    config = Config(0x2400, 0xE800, 0x0C00, 5, 6, 4)
+    keys = range(256)
+    tiles = []
+    marked = set()
+    for runs in (False, True):
+        counts = {key: rng.choice((1, 2, 3, 4, 4, 5, 6, 9)) for key in keys}
+        marked.update(key for key, count in counts.items() if count > vxp.SLOTS)
+        tiles.append((config, count_points(rng, config, counts, runs)))
+    for runs in (False, True):
+        counts = {key: rng.choice((4, 4, 3, 1) if key in marked else (1, 2, 4, 5, 6)) for key in keys}
+        tiles.append((config, count_points(rng, config, counts, runs)))
     return tiles
 
 
@@ -288,6 +395,7 @@
     for _ in range(6):
         config = random_config(rng)
         tiles.append((config, mixed_points(rng, config, rng.randint(100, 2048), 0.25)))
+    tiles += dense_mark_tiles(rng)
     return tiles
 
 
@@ -402,9 +510,9 @@
 
     voxel_lines = []
     for tile, result in enumerate(model.tiles):
-        for key, (beat, mask) in enumerate(result.voxels):
+        for key, (beat, mask, mark) in enumerate(result.voxels):
             if mask:
-                voxel_lines.append(f"{tile << 240 | key << 224 | mask << 216 | beat:064x}")
+                voxel_lines.append(f"{tile << 240 | key << 224 | mask << 216 | mark << 212 | beat:064x}")
     write_lines(folder / "voxels.hex", voxel_lines, 64)
 
     count_lines = []
@@ -459,13 +567,16 @@
 def check_drain():
     config = Config(0, 0, 0, 7, 7, 7)
 
+    def pack_beats(locals_xyz, voxel=(1, 0, 0)):
+        return [(point_in_voxel(random.Random(0), config, voxel, local), False) for local in locals_xyz]
+
     def pack(locals_xyz, voxel=(1, 0, 0)):
-        beats = [(point_in_voxel(random.Random(0), config, voxel, local), False) for local in locals_xyz]
-        return vxp.pack_tile(config, beats)
+        return vxp.pack_tile(config, pack_beats(locals_xyz, voxel))
 
     # Check means rounded half up and offsets in two's complement
     result = pack([(0, 10, 127), (1, 10, 0)])
-    beat, mask = result.voxels[1]
+    beat, mask, mark = result.voxels[1]
+    assert mark == 0
     assert mask == 0b0011
     slot0, slot1 = beat & ((1 << 53) - 1), beat >> 53 & ((1 << 53) - 1)
     assert slot0 >> 29 == 0xFF | 0x00 << 8 | 0x3F << 16
@@ -480,17 +591,27 @@
     # Check overflow and arrival order of the slots
     locals_xyz = [(slot * 20, 0, 0) for slot in range(6)]
     result = pack(locals_xyz, voxel=(0, 1, 0))
-    beat, mask = result.voxels[2]
-    assert mask == 0b1111 and result.overflows == [0, 0, 2, 0]
+    beat, mask, mark = result.voxels[2]
+    assert mask == 0b1111 and mark == 1 and result.overflows == [0, 0, 2, 0]
     assert [beat >> (53 * slot) & 0x7F for slot in range(4)] == [0, 20, 40, 60]
     word = 0
     for _ in range(5):
         word, overflow = vxp.insert_record(word, 1)
     assert overflow and word >> 119 & 1 and vxp.word_count(word) == 4
 
-    # Check the zero top bits of every output slot
-    data, mask = vxp.output_beat(beat, mask)
+    # Check the mark on five points and more, and none on four
+    for points, want in ((4, 0), (5, 1), (6, 1), (9, 1)):
+        beats = pack_beats([(slot, 0, 0) for slot in range(points)])
+        result = vxp.pack_tile(config, beats)
+        assert result.voxels[1][1:] == (0b1111, want) and result.overflows[1] == points - 4
+        assert vxp.pack_tile_direct(config, beats).voxels[1][2] == want
+
+    # Check the mark as bit 245 and the zero top bits of every output slot
+    data, mask = vxp.output_beat(beat, mask, mark)
     assert [data >> (64 * slot) & 0x7F for slot in range(4)] == [0, 20, 40, 60]
+    assert data >> 245 & 1 and data >> 192 & (1 << 53) - 1 == beat >> 159
+    assert all(data >> (64 * slot + 53) & 0x7FF == 0 for slot in range(3)) and data >> 246 == 0
+    data, _ = vxp.output_beat(beat, mask, 0)
     assert all(data >> (64 * slot + 53) & 0x7FF == 0 for slot in range(4))
 
 
@@ -533,11 +654,38 @@
     assert model.queue.level() == 0
 
 
+def check_mark():
+    config = Config(0, 0, 0, 7, 7, 7, True)
+    full = [point_in_voxel(random.Random(index), config, (0, 0, 0)) for index in range(5)]
+    model = vxp.Model()
+    model.commit(config)
+
+    def send(points):
+        for index, tdata in enumerate(points):
+            model.beat(tdata, index == len(points) - 1)
+        return model.tiles[-1].voxels[0]
+
+    # Check that the mark stays with its tile across both buffers
+    assert send(full)[1:] == (0b1111, 1)
+    assert send(full[:4])[1:] == (0b1111, 0)
+    assert send(full[:1])[1:] == (0b0001, 0)
+    assert send(full + full)[1:] == (0b1111, 1)
+    assert send(full[:4])[1:] == (0b1111, 0)
+
+    # Check that a core reset in mid-tile leaves no mark for the next tile
+    for tdata in full:
+        model.beat(tdata, False)
+    model.core_reset()
+    assert model.queue.level() == 1
+    assert send(full[:4])[1:] == (0b1111, 0)
+
+
 def self_check():
     check_quantizer()
     check_morton()
     check_drain()
     check_queue()
+    check_mark()
 
 
 def main():
@@ -561,10 +709,11 @@
         beats = sum(len(points) for _, points in tiles)
         drops = sum(result.drops for result in model.tiles)
         overflows = sum(sum(result.overflows) for result in model.tiles)
+        marks = sum(voxel[2] for result in model.tiles for voxel in result.voxels)
         size = sum(path.stat().st_size for path in (arguments.out / name).glob("*.hex"))
         total += size
         print(f"{name:9s} {len(tiles):2d} tiles {beats:6d} beats {drops:5d} dropped "
-              f"{overflows:4d} overflows {voxels:6d} voxels {size / 1024:7.1f} KiB")
+              f"{overflows:4d} overflows {marks:4d} marks {voxels:6d} voxels {size / 1024:7.1f} KiB")
     print(f"total {total / 1024:.1f} KiB in {arguments.out}")
 
 
diff -ruN a/model/vxp_model.py b/model/vxp_model.py
--- a/model/vxp_model.py
+++ b/model/vxp_model.py
@@ -15,6 +15,8 @@
 RECORD_MASK = (1 << 29) - 1
 SLOT_BITS = 53
 END_OF_TILE = 1 << 38
+OVERFLOW_FLAG = 1 << 119
+MARK_BIT = 64 * 3 + SLOT_BITS
 
 
 def signed16(value):
@@ -143,7 +145,7 @@
     """Return (new word, overflow) after one read-modify-write."""
     count = word_count(word)
     if count == SLOTS:
-        return word | 1 << 119, True
+        return word | OVERFLOW_FLAG, True
     word |= record << (29 * count)
     word = (word & ~(0x7 << 116)) | (count + 1) << 116
     return word, False
@@ -169,11 +171,13 @@
 
 
 def drain_word(word):
-    """Return (drain beat, slot mask) of one voxel word."""
+    """Return (drain beat, slot mask, overflow mark) of one voxel word."""
     count = word_count(word)
+    mark = int(bool(word & OVERFLOW_FLAG))
+    assert not mark or count == SLOTS, "overflow flag on a voxel that is not full"
     records = [word_slot(word, slot) for slot in range(count)]
     if not records:
-        return 0, 0
+        return 0, 0, 0
     fields = [record_fields(record) for record in records]
     means = [voxel_mean([field[axis] for field in fields]) for axis in range(3)]
     beat = 0
@@ -184,7 +188,7 @@
             assert -127 <= offset <= 127
             value |= (offset & 0xFF) << (29 + 8 * axis)
         beat |= value << (SLOT_BITS * slot)
-    return beat, (1 << count) - 1
+    return beat, (1 << count) - 1, mark
 
 
 def drain_bank(memory):
@@ -202,12 +206,12 @@
     return [drains[key % BANKS][key // BANKS] for key in range(TILE_VOXELS)]
 
 
-def output_beat(beat, mask):
-    """Expand a drain beat to vx_tdata by adding the zero top bits of every slot."""
+def output_beat(beat, mask, mark):
+    """Expand a drain beat to vx_tdata, with the overflow mark as bit 53 of slot 3."""
     data = 0
     for slot in range(SLOTS):
         data |= (beat >> (SLOT_BITS * slot) & ((1 << SLOT_BITS) - 1)) << (64 * slot)
-    return data, mask
+    return data | mark << MARK_BIT, mask
 
 
 # Configuration queue
@@ -281,6 +285,7 @@
 def pack_tile_direct(config, beats):
     """Pack one tile in arrival order with no sort or banks, for cross-checking."""
     slots = [[] for _ in range(TILE_VOXELS)]
+    marks = [0] * TILE_VOXELS
     overflows = [0] * BANKS
     drops = 0
     for tdata, _ in beats:
@@ -289,15 +294,18 @@
             drops += 1
         elif len(slots[point[0]]) == SLOTS:
             overflows[point[0] & 3] += 1
+            marks[point[0]] = 1
         else:
             slots[point[0]].append(point[1])
 
+    # Build the words without the flag, so that the mark here comes from the arrivals alone
     voxels = []
-    for records in slots:
+    for records, mark in zip(slots, marks):
         word = 0
         for record in records:
             word, _ = insert_record(word, record)
-        voxels.append(drain_word(word))
+        beat, mask, _ = drain_word(word)
+        voxels.append((beat, mask, mark))
     return TileResult(config, len(beats), drops, overflows, voxels)
 
 
