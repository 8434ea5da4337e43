--- a/model/iecc_model.py
+++ b/model/iecc_model.py
@@ -245,7 +245,7 @@ REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE = 0x000, 0x001, 0x0
 REG_REGION_ENABLE, REG_REGION_PROTECTED, REG_WATERMARK = 0x005, 0x006, 0x007
 REG_CE_COUNT, REG_UE_COUNT, REG_ERR_ADDR, REG_ERR_INFO = 0x008, 0x009, 0x00A, 0x00B
 REG_DESCRIPTOR, REG_GRANULE = 0x400, 0x800
-ID_VALUE = 0x1ECC0100
+ID_VALUE = 0x1ECC0102
 
 IRQ_CORRECTED, IRQ_UNCORRECTED, IRQ_DRAM_ERROR, IRQ_SWEEP_DONE, IRQ_DISABLE_DONE = 1, 2, 4, 8, 16
 
@@ -464,26 +464,50 @@ class Engine:
 
     # logging
 
+    @property
+    def log_held(self):
+        """An uncorrectable or DRAM error's record stays until its own bit of
+        IRQ_STATUS is cleared. The model has no cycles: an error in the cycle of
+        the clearing write is an error after it."""
+        uncorrected = self.err_info & INFO_UNCORRECTED and self.irq_status & IRQ_UNCORRECTED
+        dram = self.err_info & INFO_DRAM_ERROR and self.irq_status & IRQ_DRAM_ERROR
+        return bool(uncorrected or dram)
+
     def _log(self, addr, info):
+        # called before the error raises its own bit, which must not hold its own record
+        if self.log_held:
+            return
         self.err_addr = addr & MASK32 & ~7
         self.err_info = info
 
-    def _log_decode(self, addr, decoded, region, from_write=False):
-        flags = INFO_FROM_WRITE if from_write else 0
-        if decoded.status == CORRECTED:
-            self.ce_count = min(self.ce_count + 1, 0xFFFF)
-            self.irq_status |= IRQ_CORRECTED
-            self._log(addr, decoded.syndrome | flags | region << 16)
-        elif decoded.status == UNCORRECTABLE:
-            self.ue_count = min(self.ue_count + 1, 0xFFFF)
-            self.irq_status |= IRQ_UNCORRECTED
-            self._log(addr, decoded.syndrome | INFO_UNCORRECTED | flags | region << 16)
+    def _log_beat(self, words, region, from_write=False):
+        """Counts the words of one decoded beat, (address, Decoded) in address
+        order, and logs one: an uncorrectable word before a corrected one, and of
+        two of one kind the upper."""
+        chosen = None
+        for addr, decoded in words:
+            if decoded.status == NO_ERROR:
+                continue
+            if chosen is None or decoded.status == UNCORRECTABLE or chosen[1].status == CORRECTED:
+                chosen = addr, decoded
+        if chosen is not None:
+            addr, decoded = chosen
+            info = decoded.syndrome | region << 16 | (INFO_FROM_WRITE if from_write else 0)
+            self._log(addr, info | (INFO_UNCORRECTED if decoded.status == UNCORRECTABLE else 0))
+
+        for _, decoded in words:
+            if decoded.status == CORRECTED:
+                self.ce_count = min(self.ce_count + 1, 0xFFFF)
+                self.irq_status |= IRQ_CORRECTED
+            elif decoded.status == UNCORRECTABLE:
+                self.ue_count = min(self.ue_count + 1, 0xFFFF)
+                self.irq_status |= IRQ_UNCORRECTED
 
     def _log_dram(self, addr, region, from_write=False, from_sweep=False):
-        self.irq_status |= IRQ_DRAM_ERROR
         flags = INFO_DRAM_ERROR | (INFO_FROM_WRITE if from_write else 0)
         flags |= INFO_FROM_SWEEP if from_sweep else 0
         self._log(addr, flags | region << 16)
+        self.irq_status |= IRQ_DRAM_ERROR
 
     def _check_line(self, check_addr, region):
         """Reads the check bytes of one piece. Returns None when the fill of the
@@ -530,13 +554,15 @@ class Engine:
                 result.append((data, SLVERR))
                 continue
             out, resp = 0, OKAY
+            words = []
             for half in range(2):
                 word_addr = beat_addr + 8 * half
                 decoded = decode(data >> (64 * half) & MASK64, checks[(word_addr & 63) >> 3])
-                self._log_decode(word_addr, decoded, region)
+                words.append((word_addr, decoded))
                 if decoded.status == UNCORRECTABLE:
                     resp = SLVERR
                 out |= decoded.data << (64 * half)
+            self._log_beat(words, region)
             result.append((out, resp))
         return result
 
@@ -592,6 +618,7 @@ class Engine:
                     resp = worst([resp, code])
 
         new_checks = {}
+        decoded_beats = {}
         for word_addr, data, mask in words:
             if mask == 0:
                 continue
@@ -608,7 +635,7 @@ class Engine:
                 resp = worst([resp, SLVERR])
             else:
                 decoded = decode(old, old_checks[(word_addr & 63) >> 3])
-                self._log_decode(word_addr, decoded, region, from_write=True)
+                decoded_beats.setdefault(word_addr & ~15, []).append((word_addr, decoded))
                 bad = decoded.status == UNCORRECTABLE
                 old = decoded.data
                 if bad:
@@ -620,6 +647,9 @@ class Engine:
             self.memory.write_word(word_addr, merged)
             new_checks[word_addr] = poison(merged) if bad else encode(merged)
 
+        for beat_words in decoded_beats.values():
+            self._log_beat(beat_words, region, from_write=True)
+
         resp = worst([resp, self.memory.write_errors.get(piece.addr, OKAY)])
         for word_addr, check in new_checks.items():
             self.memory.write_bytes(check_address(word_addr, found.descriptor), bytes([check]))
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -214,7 +214,7 @@ def protect(engine):
 
 
 def test_register_map_defaults(engine):
-    assert engine.reg_read(m.REG_ID) == 0x1ECC0100
+    assert engine.reg_read(m.REG_ID) == 0x1ECC0102
     assert engine.reg_read(0x00C) == 0
     assert engine.reg_read(m.REG_DESCRIPTOR + 8 * REGION) == 0x8000_8000
     assert engine.reg_read(m.REG_GRANULE + 0x200) == 0x20 | REGION
@@ -417,6 +417,175 @@ def test_core_reset_keeps_tables(engine):
     assert engine.reg_read(m.REG_DESCRIPTOR + 8 * REGION) == 0x8000_8000
 
 
+# error log
+
+PASS_ADDR = 0x8100_0000
+
+
+def spoil(engine, addr, *bits):
+    syndrome = 0
+    for bit in bits:
+        engine.memory.flip(addr + bit // 8, bit % 8)
+        syndrome ^= m.COLUMNS[bit]
+    return syndrome
+
+
+def record(engine):
+    return engine.reg_read(m.REG_ERR_ADDR), engine.reg_read(m.REG_ERR_INFO)
+
+
+def uncorrected(addr, syndrome, from_write=False):
+    return addr, syndrome | m.INFO_UNCORRECTED | (m.INFO_FROM_WRITE if from_write else 0) | REGION << 16
+
+
+def corrected(addr, syndrome):
+    return addr, syndrome | REGION << 16
+
+
+def counts(engine):
+    return (engine.reg_read(m.REG_CE_COUNT), engine.reg_read(m.REG_UE_COUNT),
+            engine.reg_read(m.REG_IRQ_STATUS) & 0x7)
+
+
+def test_uncorrectable_record_held_until_its_bit_is_cleared(engine):
+    protect(engine)
+    held = uncorrected(BASE + 0x100, spoil(engine, BASE + 0x100, 4, 40))
+    second = spoil(engine, BASE + 0x188, 12, 50)
+    late = corrected(BASE + 0x148, spoil(engine, BASE + 0x148, 17))
+    engine.memory.read_errors[PASS_ADDR] = m.SLVERR
+    engine.read(BASE + 0x100, 0)
+    assert record(engine) == held
+
+    engine.read(BASE + 0x140, 0)
+    engine.read(BASE + 0x180, 0)
+    engine.read(PASS_ADDR, 0)
+    assert record(engine) == held
+    assert counts(engine) == (1, 2, 0b111)
+
+    for other in (m.IRQ_CORRECTED, m.IRQ_DRAM_ERROR):
+        engine.reg_write(m.REG_IRQ_STATUS, other)
+        engine.read(BASE + 0x140, 0)
+        assert record(engine) == held
+
+    engine.read(PASS_ADDR, 0)
+    engine.reg_write(m.REG_IRQ_STATUS, m.IRQ_UNCORRECTED)
+    assert record(engine) == held
+    engine.read(BASE + 0x140, 0)
+    assert record(engine) == late
+    assert counts(engine) == (4, 2, 0b101)
+    engine.read(BASE + 0x180, 0)
+    assert record(engine) == uncorrected(BASE + 0x188, second)
+
+
+def test_dram_record_held_until_its_bit_is_cleared(engine):
+    protect(engine)
+    spoil(engine, BASE + 0x208, 2, 47)
+    late = corrected(BASE + 0x240, spoil(engine, BASE + 0x240, 58))
+    engine.memory.read_errors[PASS_ADDR] = m.SLVERR
+    engine.memory.read_errors[PASS_ADDR + 0x400] = m.DECERR
+    engine.read(PASS_ADDR, 0)
+    held = record(engine)
+    assert held == (PASS_ADDR, m.INFO_DRAM_ERROR)
+
+    engine.read(BASE + 0x240, 0)
+    engine.read(BASE + 0x200, 0)
+    engine.read(PASS_ADDR + 0x400, 0)
+    assert record(engine) == held
+    assert counts(engine) == (1, 1, 0b111)
+
+    for other in (m.IRQ_CORRECTED, m.IRQ_UNCORRECTED):
+        engine.reg_write(m.REG_IRQ_STATUS, other)
+        engine.read(BASE + 0x200, 0)
+        assert record(engine) == held
+
+    engine.reg_write(m.REG_IRQ_STATUS, m.IRQ_DRAM_ERROR)
+    assert engine.reg_read(m.REG_IRQ_STATUS) & m.IRQ_UNCORRECTED
+    engine.read(BASE + 0x240, 0)
+    assert record(engine) == late
+
+
+def test_error_after_the_clearing_write_is_logged_and_held(engine):
+    protect(engine)
+    first = spoil(engine, BASE + 0x300, 6, 45)
+    second = spoil(engine, BASE + 0x348, 19, 52)
+    spoil(engine, BASE + 0x380, 11)
+    engine.read(BASE + 0x300, 0)
+    assert record(engine) == uncorrected(BASE + 0x300, first)
+    engine.reg_write(m.REG_IRQ_STATUS, m.IRQ_UNCORRECTED)
+    engine.read(BASE + 0x340, 0)
+    assert record(engine) == uncorrected(BASE + 0x348, second)
+    assert engine.reg_read(m.REG_IRQ_STATUS) & 0x7 == m.IRQ_UNCORRECTED
+    engine.read(BASE + 0x380, 0)
+    assert record(engine) == uncorrected(BASE + 0x348, second)
+
+    engine.memory.read_errors[PASS_ADDR] = m.SLVERR
+    engine.reg_write(m.REG_IRQ_STATUS, 0x1F)
+    engine.read(PASS_ADDR, 0)
+    engine.reg_write(m.REG_IRQ_STATUS, m.IRQ_DRAM_ERROR)
+    engine.memory.read_errors[PASS_ADDR + 0x800] = m.SLVERR
+    engine.read(PASS_ADDR + 0x800, 0)
+    assert record(engine) == (PASS_ADDR + 0x800, m.INFO_DRAM_ERROR)
+    engine.read(BASE + 0x380, 0)
+    assert record(engine) == (PASS_ADDR + 0x800, m.INFO_DRAM_ERROR)
+
+
+@pytest.mark.parametrize("bad_upper", [False, True])
+def test_uncorrectable_word_of_a_beat_is_logged(engine, bad_upper):
+    protect(engine)
+    bad = BASE + 0x408 if bad_upper else BASE + 0x400
+    good = BASE + 0x400 if bad_upper else BASE + 0x408
+    syndrome = spoil(engine, bad, 3, 44)
+    spoil(engine, good, 21)
+    spoil(engine, BASE + 0x448, 14)
+    engine.read(BASE + 0x400, 0)
+    assert record(engine) == uncorrected(bad, syndrome)
+    assert counts(engine) == (1, 1, 0b011)
+    engine.read(BASE + 0x440, 0)
+    assert record(engine) == uncorrected(bad, syndrome)
+    assert counts(engine) == (2, 1, 0b011)
+
+
+def test_words_of_one_kind_log_the_upper(engine):
+    protect(engine)
+    spoil(engine, BASE + 0x500, 2)
+    upper = spoil(engine, BASE + 0x508, 60)
+    engine.read(BASE + 0x500, 0)
+    assert record(engine) == corrected(BASE + 0x508, upper)
+    spoil(engine, BASE + 0x510, 0, 63)
+    upper = spoil(engine, BASE + 0x518, 31, 32)
+    engine.read(BASE + 0x510, 0)
+    assert record(engine) == uncorrected(BASE + 0x518, upper)
+    assert counts(engine) == (2, 2, 0b011)
+
+
+@pytest.mark.parametrize("bad_upper", [False, True])
+def test_merge_logs_the_uncorrectable_word(engine, bad_upper):
+    protect(engine)
+    bad = BASE + 0x608 if bad_upper else BASE + 0x600
+    good = BASE + 0x600 if bad_upper else BASE + 0x608
+    syndrome = spoil(engine, bad, 13, 35)
+    spoil(engine, good, 7)
+    assert engine.write(BASE + 0x600, 0, beats=[(0x5A << 32, 0x0FF0)]) == m.SLVERR
+    assert record(engine) == uncorrected(bad, syndrome, from_write=True)
+    assert counts(engine) == (1, 1, 0b011)
+
+
+def test_core_reset_releases_the_record(engine):
+    protect(engine)
+    held = uncorrected(BASE + 0x700, spoil(engine, BASE + 0x700, 7, 39))
+    spoil(engine, BASE + 0x748, 26)
+    engine.read(BASE + 0x700, 0)
+    engine.read(BASE + 0x740, 0)
+    assert record(engine) == held
+    engine.reset()
+    assert record(engine) == (0, 0)
+    assert counts(engine) == (0, 0, 0)
+    protect(engine)
+    late = spoil(engine, BASE + 0x788, 45)
+    engine.read(BASE + 0x780, 0)
+    assert record(engine) == corrected(BASE + 0x788, late)
+
+
 def test_wrap_read_returns_beats_in_burst_order(engine):
     protect(engine)
     beats = engine.read(BASE + 0x70, 3, burst=m.WRAP)
