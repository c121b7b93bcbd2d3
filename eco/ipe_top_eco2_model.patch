diff -ru a/model/ipe_model.py b/model/ipe_model.py
--- a/model/ipe_model.py
+++ b/model/ipe_model.py
@@ -17,8 +17,10 @@
 CRC32C_POLY = 0x82F63B78
 CRC32_POLY = 0xEDB88320
 
-# ID of each revision; revision 2, the default, refuses a run count above MAX_COUNT
-ID_VALUES = {1: 0x1FE00001, 2: 0x1FE00002}
+# ID of each revision; revisions 2 and 3 refuse a run count above MAX_COUNT, and
+# revision 3, the default (release 2.1), gives older in bit 29 of the result word
+ID_VALUES = {1: 0x1FE00001, 2: 0x1FE00002, 3: 0x1FE00003}
+OLDER_FROM = 3
 ADDR_ID = 0x000
 ADDR_CONFIG = 0x004
 ADDR_RUN_BASE = 0x100
@@ -122,12 +124,18 @@
 
 # Result word
 
-def pack_result(tag, page, run, hit, nopage, mask, seq, slice_index):
+def older_runs(mask, run):
+    """1 when a bit of mask above bit run is 1: an older run is also positive."""
+    return int((mask & 0xFF) >> (run & 0x7) >> 1 != 0)
+
+
+def pack_result(tag, page, run, hit, nopage, mask, seq, slice_index, older=0):
     word = tag & 0xFFFF
     word |= (page & 0xFF) << 16
     word |= (run & 0x7) << 24
     word |= int(bool(hit)) << 27
     word |= int(bool(nopage)) << 28
+    word |= int(bool(older)) << 29
     word |= (mask & 0xFF) << 32
     word |= (seq & 0xFF) << 40
     word |= (slice_index & 0x3) << 48
@@ -141,7 +149,8 @@
         "run": (word >> 24) & 0x7,
         "hit": (word >> 27) & 1,
         "nopage": (word >> 28) & 1,
-        "reserved_low": (word >> 29) & 0x7,
+        "older": (word >> 29) & 1,
+        "reserved_low": (word >> 30) & 0x3,
         "mask": (word >> 32) & 0xFF,
         "seq": (word >> 40) & 0xFF,
         "slice": (word >> 48) & 0x3,
@@ -240,7 +249,7 @@
 
 class IpeModel:
 
-    def __init__(self, strict=False, engines=ENGINES, revision=2):
+    def __init__(self, strict=False, engines=ENGINES, revision=3):
         if revision not in ID_VALUES:
             raise ValueError(f"no revision {revision}")
         self.revision = revision
@@ -319,7 +328,7 @@
         if strobe & 0x8:
             count = (count & 0x0FF) | (((data >> 24) & 0x1) << 8)
 
-        # revision 1 stores an oversized count as MAX_COUNT, revision 2 refuses it
+        # revision 1 stores an oversized count as MAX_COUNT, revisions 2 and 3 refuse it
         if count > MAX_COUNT and self.revision >= 2:
             return SLVERR
         slice_state.base[run] = base
@@ -333,7 +342,9 @@
         h1, h2 = key_hash(key)
         slice_index = shard(h1)
         hit, run, page, nopage, mask, steps = self.slices[slice_index].lookup(key, h1, h2)
-        word = pack_result(tag, page, run, hit, nopage, mask, seq, slice_index)
+        # revisions 1 and 2 keep bit 29 reserved at 0
+        older = older_runs(mask, run) if self.revision >= OLDER_FROM else 0
+        word = pack_result(tag, page, run, hit, nopage, mask, seq, slice_index, older)
         return word, steps
 
     def lookup_ready(self):
diff -ru a/model/test_ipe_model.py b/model/test_ipe_model.py
--- a/model/test_ipe_model.py
+++ b/model/test_ipe_model.py
@@ -198,10 +198,19 @@
 
 def test_id_and_config():
     model = m.IpeModel()
-    assert model.axi_read(m.ADDR_ID) == (m.OKAY, 0x1FE00002)
+    assert model.revision == 3
+    assert model.axi_read(m.ADDR_ID) == (m.OKAY, 0x1FE00003)
     assert model.axi_read(m.ADDR_CONFIG) == (m.OKAY, 0x00080414)
 
 
+@pytest.mark.parametrize("revision, value", [(1, 0x1FE00001), (2, 0x1FE00002), (3, 0x1FE00003)])
+def test_id_of_each_revision(revision, value):
+    model = m.IpeModel(revision=revision)
+    assert model.axi_read(m.ADDR_ID) == (m.OKAY, value)
+    assert model.axi_write(m.ADDR_ID, 0) == m.SLVERR
+    assert model.axi_read(m.ADDR_ID) == (m.OKAY, value)
+
+
 def test_revision_1_run_register_round_trip():
     model = m.IpeModel(revision=1)
     addr = m.run_reg_addr(3, 7)
@@ -219,7 +228,7 @@
     assert model.axi_read(addr) == (m.OKAY, (256 << 16) | 0x3FF)
 
 
-@pytest.mark.parametrize("revision", [1, 2])
+@pytest.mark.parametrize("revision", [1, 2, 3])
 def test_run_register_strobes(revision):
     model = m.IpeModel(revision=revision)
     addr = m.run_reg_addr(1, 2)
@@ -250,8 +259,9 @@
     assert m.IpeModel(revision=1).axi_read(m.ADDR_ID) == (m.OKAY, 0x1FE00001)
 
 
-def test_revision_2_refuses_count_above_256():
-    model = m.IpeModel(revision=2)
+@pytest.mark.parametrize("revision", [2, 3])
+def test_revision_2_refuses_count_above_256(revision):
+    model = m.IpeModel(revision=revision)
     addr = m.run_reg_addr(2, 5)
     assert model.axi_write(addr, 0x0100_0155) == m.OKAY
     assert model.axi_read(addr)[1] == 0x0100_0155
@@ -260,8 +270,9 @@
         assert model.axi_read(addr)[1] == 0x0100_0155
 
 
-def test_revision_2_strobe_3_alone():
-    model = m.IpeModel(revision=2)
+@pytest.mark.parametrize("revision", [2, 3])
+def test_revision_2_strobe_3_alone(revision):
+    model = m.IpeModel(revision=revision)
     addr = m.run_reg_addr(0, 1)
     assert model.axi_write(addr, 0x0000_0007, 0xF) == m.OKAY
     assert model.axi_write(addr, 0x0100_0000, 0x8) == m.OKAY
@@ -271,9 +282,10 @@
     assert model.axi_read(addr)[1] == 0x0001_0007
 
 
-def test_unknown_revision():
+@pytest.mark.parametrize("revision", [0, 4])
+def test_unknown_revision(revision):
     with pytest.raises(ValueError):
-        m.IpeModel(revision=3)
+        m.IpeModel(revision=revision)
 
 
 @pytest.mark.parametrize("addr", [0x008, 0x0FC, 0x180, 0xFFC, 0x101, 0x102])
@@ -287,7 +299,7 @@
     model = m.IpeModel()
     assert model.axi_write(m.ADDR_ID, 0) == m.SLVERR
     assert model.axi_write(m.ADDR_CONFIG, 0) == m.SLVERR
-    assert model.axi_read(m.ADDR_ID)[1] == 0x1FE00002
+    assert model.axi_read(m.ADDR_ID)[1] == 0x1FE00003
 
 
 # Lookups and results
@@ -305,6 +317,15 @@
     assert word == 0x0002_34A0_0D12_BEEF
     fields = m.unpack_result(word)
     assert fields["run"] == 5 and fields["hit"] == 1 and fields["slice"] == 2
+    assert fields["older"] == 0 and fields["reserved_low"] == 0 and fields["reserved_high"] == 0
+
+
+def test_result_word_older_bit():
+    word = m.pack_result(0xBEEF, 0x12, 5, 1, 0, 0xA0, 0x34, 2, older=1)
+    assert word == 0x0002_34A0_2D12_BEEF
+    assert word ^ m.pack_result(0xBEEF, 0x12, 5, 1, 0, 0xA0, 0x34, 2) == 1 << 29
+    fields = m.unpack_result(word)
+    assert fields["older"] == 1 and fields["reserved_low"] == 0 and fields["nopage"] == 0
 
 
 def test_retired_run_does_not_hide_older_run():
@@ -377,3 +398,131 @@
     assert model.accept(3, 0) == 0
     assert model.axi_read(m.run_reg_addr(0, 0))[1] == 0
     assert model.slices[0].bloom[0][0] == 0x3
+
+
+# Revision 3: older in bit 29
+
+def older_by_definition(mask, run):
+    return int(any((mask >> bit) & 1 for bit in range(run + 1, m.LEVELS)))
+
+
+def test_older_runs_every_mask_and_run():
+    for mask in range(256):
+        for run in range(m.LEVELS):
+            assert m.older_runs(mask, run) == older_by_definition(mask, run)
+    assert m.older_runs(0x80, 6) == 1 and m.older_runs(0x80, 7) == 0 and m.older_runs(0x7F, 7) == 0
+
+
+def one_run_per_level(rng, slice_index, counts=None):
+    """Models of revisions 1 to 3 with run r at fences 32 r to 32 r + count - 1, keys of fence i at (r + 1) << 120 | i << 100."""
+    models = {revision: m.IpeModel(strict=True, revision=revision) for revision in (1, 2, 3)}
+    counts = counts or [4] * m.LEVELS
+    for model in models.values():
+        for run in range(m.LEVELS):
+            for i in range(32):
+                value = ((run + 1) << 120) | ((i + 1) << 100)
+                model.fill(m.fence_fill_addr(slice_index, 32 * run + i, 0), value & m.WORD_MASK)
+                model.fill(m.fence_fill_addr(slice_index, 32 * run + i, 1), value >> 64)
+            model.axi_write(m.run_reg_addr(slice_index, run), m.run_reg_value(32 * run, counts[run]))
+    return models
+
+
+def key_in_slice(rng, slice_index, low, high):
+    while True:
+        key = rng.randint(low, high)
+        h1, h2 = m.key_hash(key)
+        if m.shard(h1) == slice_index:
+            return key, h1, h2
+
+
+def set_levels(models, slice_index, h1, h2, levels):
+    block = m.block_index(h1)
+    for model in models.values():
+        for level in range(m.LEVELS):
+            word = m.probe_mask(h2) if level in levels else 0
+            model.fill(m.bloom_fill_addr(slice_index, level, block), word)
+
+
+@pytest.mark.parametrize("run", range(8))
+def test_older_for_each_run(run):
+    rng = random.Random(100 + run)
+    slice_index = run % m.SLICES
+    models = one_run_per_level(rng, slice_index)
+    cases = set()
+    for nopage in (0, 1):
+        # below the first fence of the run, or between its first and second fence
+        if nopage:
+            low, high = 0, ((run + 1) << 120) + (1 << 100) - 1
+        else:
+            low, high = ((run + 1) << 120) + (1 << 100), ((run + 1) << 120) + (2 << 100) - 1
+        for older_levels in [[]] + [[level] for level in range(run + 1, m.LEVELS)] + [list(range(run + 1, m.LEVELS))]:
+            key, h1, h2 = key_in_slice(rng, slice_index, low, high)
+            set_levels(models, slice_index, h1, h2, [run] + older_levels)
+            words = {revision: model.evaluate(key, 0x1234, 5)[0] for revision, model in models.items()}
+            fields = m.unpack_result(words[3])
+            older = int(bool(older_levels))
+            assert (fields["hit"], fields["run"], fields["nopage"]) == (1, run, nopage)
+            assert fields["older"] == older and fields["reserved_low"] == 0
+            assert fields["mask"] == sum(1 << level for level in [run] + older_levels)
+            assert fields["page"] == 0
+            # revisions 1 and 2 give the same word with bit 29 at 0
+            assert words[1] == words[2] == words[3] & ~(1 << 29)
+            cases.add((older, nopage))
+    assert cases == ({(0, 0), (0, 1), (1, 0), (1, 1)} if run < 7 else {(0, 0), (0, 1)})
+
+
+def test_older_ignores_retired_runs():
+    rng = random.Random(11)
+    slice_index = 2
+    counts = [4, 4, 0, 4, 0, 4, 4, 0]
+    models = one_run_per_level(rng, slice_index, counts)
+    key, h1, h2 = key_in_slice(rng, slice_index, 0, (1 << 120) - 1)
+    # positive in run 1 and in the retired runs 2, 4 and 7 above it
+    set_levels(models, slice_index, h1, h2, [1, 2, 4, 7])
+    fields = m.unpack_result(models[3].evaluate(key, 0, 0)[0])
+    assert (fields["hit"], fields["run"], fields["mask"], fields["older"]) == (1, 1, 0x02, 0)
+    # positive in the retired run 2 below run 3, and in run 6 above it
+    set_levels(models, slice_index, h1, h2, [2, 3, 6])
+    fields = m.unpack_result(models[3].evaluate(key, 0, 0)[0])
+    assert (fields["hit"], fields["run"], fields["mask"], fields["older"]) == (1, 3, 0x48, 1)
+    # positive in retired runs alone: a miss
+    set_levels(models, slice_index, h1, h2, [2, 4, 7])
+    fields = m.unpack_result(models[3].evaluate(key, 0, 0)[0])
+    assert (fields["hit"], fields["run"], fields["mask"], fields["older"]) == (0, 0, 0, 0)
+
+
+@pytest.mark.parametrize("revision", [1, 2, 3])
+def test_miss_has_no_older(revision):
+    rng = random.Random(12)
+    model = m.IpeModel(revision=revision)
+    key, _, _ = find_key(rng, 1)
+    fields = m.unpack_result(model.evaluate(key, 0xFFFF, 9)[0])
+    assert fields["hit"] == 0 and fields["older"] == 0 and fields["reserved_low"] == 0
+
+
+def test_older_random_contents():
+    rng = random.Random(13)
+    models = {revision: m.IpeModel(revision=revision) for revision in (2, 3)}
+    for model in models.values():
+        state = random.Random(14)
+        for s in range(m.SLICES):
+            for level in range(m.LEVELS):
+                count = state.choice([0, 1, 3, 40, 256])
+                model.axi_write(m.run_reg_addr(s, level), m.run_reg_value(state.randrange(1024), count))
+                for block in range(m.BLOCKS):
+                    model.fill(m.bloom_fill_addr(s, level, block), state.getrandbits(64) | state.getrandbits(64))
+            for fence in range(m.FENCES):
+                model.fill(m.fence_fill_addr(s, fence, 0), state.getrandbits(64))
+                model.fill(m.fence_fill_addr(s, fence, 1), state.getrandbits(64))
+    seen = set()
+    for _ in range(3000):
+        key = rng.getrandbits(128)
+        old = models[2].evaluate(key, 0, 0)[0]
+        new = models[3].evaluate(key, 0, 0)[0]
+        fields = m.unpack_result(new)
+        assert old ^ new in (0, 1 << 29)
+        assert m.unpack_result(old)["older"] == 0
+        assert fields["older"] == older_by_definition(fields["mask"], fields["run"])
+        assert fields["older"] <= fields["hit"]
+        seen.add((fields["hit"], fields["older"]))
+    assert seen == {(0, 0), (1, 0), (1, 1)}
