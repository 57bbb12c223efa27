--- a/model/sic_model.py
+++ b/model/sic_model.py
@@ -12,7 +12,7 @@
 DESPREAD_LAG  = 64
 SPREAD_LAG    = 128
 WINDOW_WORDS  = 2048
-DESIGN_ID     = 0x53494301
+DESIGN_ID     = 0x53494302
 FACTORS       = (16, 32, 64, 64)
 
 TYPE_ESTIMATE = 0
@@ -446,6 +446,7 @@
         self.power = 0
         self.rot = 0
         self.ended = False
+        self.unread = False
         self.windows = 0
 
     def take(self, words, noise):
@@ -460,6 +461,7 @@
                 self.power = self.total
                 self.rot = (log_power(self.total) - noise) & 0xFFFF
                 self.ended = True
+                self.unread = True
                 self.windows += 1
                 self.words = 0
                 self.total = 0
@@ -498,6 +500,18 @@
 
 NOISE_MASK = 0x1FFF
 
+ROT_ENDED = 1 << 31
+ROT_NEW   = 1 << 30
+
+# Domains that each reset port clears (interface specification, section 2.3)
+RESET_DOMAINS = {
+    "rst_pll_n":  ("core", "axi"),
+    "rst_core_n": ("core",),
+    "rst_axi_n":  ("axi",),
+    "rst_mdmn_n": ("core",),
+    "rst_mdms_n": (),
+}
+
 
 def merge_bytes(old, value, strobe):
     result = old
@@ -516,6 +530,8 @@
     """The core from the sample FIFO to the residual and symbol FIFOs."""
 
     def __init__(self, users=8, datapath=True):
+        self.users = users
+        self.datapath = datapath
         self.stages = [Stage(k, users, datapath) for k in range(STAGES)]
         self.count = None
         self.estimates = deque()
@@ -531,6 +547,40 @@
         self.forwarded = []
         self.east = [None] * STAGES
 
+    # Resets
+
+    def reset(self, *ports):
+        """Resets asserted together act as the union of their domains."""
+        domains = set()
+        for port in ports:
+            if port not in RESET_DOMAINS:
+                raise ValueError("no reset port %s" % port)
+            domains.update(RESET_DOMAINS[port])
+        if "core" in domains:
+            self.reset_core()
+        if "axi" in domains:
+            self.reset_axi()
+
+    def reset_core(self):
+        self.stages = [Stage(k, self.users, self.datapath) for k in range(STAGES)]
+        self.count = None
+        self.estimates.clear()
+        self.hold_until = [None] * STAGES
+        self.last_source = None
+        self.meters = (Meter(), Meter())
+        self.east = [None] * STAGES
+
+    def reset_axi(self):
+        self.config_low = 0
+        self.config_high = 0
+        self.last_tag = 0
+        self.noise = [0, 0]
+        self.sticky = 0
+
+        # A ROT latched before the reset counts as not yet read
+        for meter in self.meters:
+            meter.unread = meter.ended
+
     # Sample path and chain
 
     def period(self, words):
@@ -665,7 +715,10 @@
             value = self.meters[address == POWER_POST_ADDRESS].power
         elif address in (ROT_PRE_ADDRESS, ROT_POST_ADDRESS):
             meter = self.meters[address == ROT_POST_ADDRESS]
-            value = meter.ended << 31 | meter.rot
+            value = meter.rot
+            if meter.ended:
+                value |= ROT_ENDED | (ROT_NEW if meter.unread else 0)
+            meter.unread = False
         elif address == CHIP_ADDRESS:
             value = running << 31 | ((self.count or 0) % PN_CHIPS)
         elif address == PENDING_ADDRESS:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -88,9 +88,11 @@
         self.operations.append(dict(offer=offer, op=OP_WRITE, address=address,
                                     data=data, mask=0, expect=expect))
 
-    def read(self, offer, address, mask=0xFFFFFFFF, expect=None):
+    def read(self, offer, address, mask=0xFFFFFFFF, expect=None, check=None):
+        """The bench compares the bits of mask, the generator those of check."""
         self.operations.append(dict(offer=offer, op=OP_READ, address=address,
-                                    data=0, mask=mask, expect=expect))
+                                    data=0, mask=mask, expect=expect,
+                                    check=mask if check is None else check))
 
     def push(self, offer, tag, data):
         self.write(offer, model.CFG_DATA_LO_ADDRESS, data & 0xFFFFFFFF)
@@ -345,8 +347,52 @@
     return case
 
 
+def case_rot_flag():
+    case = Case("rot_flag", chips=2100, seed=909)
+    flags = model.ROT_ENDED | model.ROT_NEW
+    unaligned = model.ROT_PRE_ADDRESS + 2
+    case.read(8, model.ID_ADDRESS, expect=model.DESIGN_ID)
+    case.write(8, model.NOISE_PRE_ADDRESS, 0x0E00)
+    case.write(8, model.NOISE_POST_ADDRESS, 0x0C00)
+    for stage in range(4):
+        case.configure(8, stage, range(USERS))
+        case.commit(8, stage, 64 if stage == 0 else 0)
+
+    # No window has ended, so NEW reads 0 beside bit 31
+    case.read(16, model.ROT_PRE_ADDRESS, expect=0)
+    case.read(16, model.ROT_POST_ADDRESS, expect=0)
+
+    # Pre window ends at n0 = 1023. Reads of other registers, a refused read
+    # and writes come first and must leave its flag set.
+    case.read(2080, model.POWER_PRE_ADDRESS)
+    case.read(2080, model.ID_ADDRESS, expect=model.DESIGN_ID)
+    case.read(2080, model.ROT_POST_ADDRESS, expect=0)
+    case.read(2080, model.POWER_POST_ADDRESS, expect=0)
+    case.read(2080, unaligned, expect=0)
+    case.write(2080, model.NOISE_PRE_ADDRESS, 0x0E00)
+    case.write(2080, model.STATUS_ADDRESS, model.STICKY_BITS)
+    case.write(2080, model.ROT_PRE_ADDRESS, 0xFFFFFFFF, expect=model.SLVERR)
+    case.read(2090, model.ROT_PRE_ADDRESS, expect=flags, check=flags)
+    case.read(2090, model.ROT_PRE_ADDRESS, expect=model.ROT_ENDED, check=flags)
+    case.read(2090, model.POWER_PRE_ADDRESS)
+    case.read(2090, model.ROT_PRE_ADDRESS, expect=model.ROT_ENDED, check=flags)
+
+    # Post window ends at n0 = 1791, and ROT_PRE stays read
+    case.read(3600, model.ROT_PRE_ADDRESS, expect=model.ROT_ENDED, check=flags)
+    case.read(3600, model.ROT_POST_ADDRESS, expect=flags, check=flags)
+    case.read(3600, model.ROT_POST_ADDRESS, expect=model.ROT_ENDED, check=flags)
+
+    # Second pre window ends at n0 = 2047
+    case.read(4120, model.ROT_POST_ADDRESS, expect=model.ROT_ENDED, check=flags)
+    case.read(4120, model.ROT_PRE_ADDRESS, expect=flags, check=flags)
+    case.read(4120, model.ROT_PRE_ADDRESS, expect=model.ROT_ENDED, check=flags)
+    case.read(4130, model.STATUS_ADDRESS, STATUS_MASK, STATUS_IDLE)
+    return case
+
+
 CASES = (case_workload, case_delay_extremes, case_commit, case_delay_jump,
-         case_partial_update, case_late_commit, case_axi, case_early_commit)
+         case_partial_update, case_late_commit, case_axi, case_early_commit,
+         case_rot_flag)
 
 
 # ----------------------------------------------------------------------------
@@ -563,7 +609,7 @@
                 raise SystemExit("%s: write 0x%03x answered %d, case expects %d"
                                  % (case.name, operation["address"], resp, operation["expect"]))
         elif operation["expect"] is not None:
-            mask = operation["mask"]
+            mask = operation["check"]
             if data & mask != operation["expect"] & mask:
                 raise SystemExit("%s: read 0x%03x gave 0x%08x, case expects 0x%08x"
                                  % (case.name, operation["address"], data, operation["expect"]))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -299,10 +299,142 @@
     power = 2048 * 26
     assert top.read(model.POWER_PRE_ADDRESS) == (power, model.OKAY)
     rot = (model.log_power(power) - 0x1400) & 0xFFFF
-    assert top.read(model.ROT_PRE_ADDRESS) == (0x80000000 | rot, model.OKAY)
+    assert top.read(model.ROT_PRE_ADDRESS) == (0xC0000000 | rot, model.OKAY)
     assert rot & 0x8000
 
 
+# ----------------------------------------------------------------------------
+# Metal revision 02
+# ----------------------------------------------------------------------------
+
+FLAGS = model.ROT_ENDED | model.ROT_NEW
+
+
+def run_periods(top, periods, scale=1):
+    """Words whose power grows with scale, sync on the first period."""
+    word = model.pack_word([3 * scale, -4 * scale, 0, 1, 0, 0, 0, scale])
+    for _ in range(periods):
+        top.period([(top.count is None, word), (0, word)])
+
+
+def rot_read(top, address):
+    value, resp = top.read(address)
+    assert resp == model.OKAY
+    return value
+
+
+def test_design_id():
+    assert model.DESIGN_ID == 0x53494302
+    assert model.Top().read(model.ID_ADDRESS) == (0x53494302, model.OKAY)
+    assert model.DESIGN_ID & 0xFF == 0x02
+
+
+def test_new_flag_window():
+    top = model.Top(datapath=False)
+    run_periods(top, 1023)
+    assert rot_read(top, model.ROT_PRE_ADDRESS) == 0
+    run_periods(top, 1)
+    first = rot_read(top, model.ROT_PRE_ADDRESS)
+    assert first & FLAGS == FLAGS
+    again = rot_read(top, model.ROT_PRE_ADDRESS)
+    assert again == first & ~model.ROT_NEW
+
+    # The next window's ROT reads new once more
+    run_periods(top, 1024, scale=2)
+    second = rot_read(top, model.ROT_PRE_ADDRESS)
+    assert second & FLAGS == FLAGS and second & 0xFFFF != first & 0xFFFF
+    assert rot_read(top, model.ROT_PRE_ADDRESS) == second & ~model.ROT_NEW
+
+
+def test_new_flag_other_accesses():
+    top = model.Top(datapath=False)
+    run_periods(top, 1024)
+
+    # Other registers, a refused read and writes leave the flag set
+    for address in (model.ID_ADDRESS, model.POWER_PRE_ADDRESS, model.ROT_POST_ADDRESS,
+                    model.POWER_POST_ADDRESS, model.STATUS_ADDRESS, model.ROT_PRE_ADDRESS + 2):
+        top.read(address)
+    assert top.read(model.ROT_PRE_ADDRESS + 1) == (0, model.SLVERR)
+    top.write(model.NOISE_PRE_ADDRESS, 0x100)
+    top.write(model.ROT_PRE_ADDRESS, 0xFFFFFFFF)
+    assert rot_read(top, model.ROT_PRE_ADDRESS) & FLAGS == FLAGS
+
+    # Each register has a flag of its own
+    run_periods(top, 768)
+    assert rot_read(top, model.ROT_PRE_ADDRESS) & FLAGS == model.ROT_ENDED
+    assert rot_read(top, model.ROT_POST_ADDRESS) & FLAGS == FLAGS
+    assert rot_read(top, model.ROT_POST_ADDRESS) & FLAGS == model.ROT_ENDED
+
+
+def test_new_flag_never_without_window():
+    top = model.Top(datapath=False)
+    for _ in range(1023):
+        run_periods(top, 1)
+        for address in (model.ROT_PRE_ADDRESS, model.ROT_POST_ADDRESS):
+            assert rot_read(top, address) == 0
+    top.reset("rst_axi_n")
+    assert rot_read(top, model.ROT_PRE_ADDRESS) == 0
+
+
+def test_new_flag_core_resets():
+    for ports in (("rst_core_n",), ("rst_mdmn_n",), ("rst_pll_n",), ("rst_core_n", "rst_mdms_n")):
+        top = model.Top(datapath=False)
+        run_periods(top, 1024)
+        read = rot_read(top, model.ROT_PRE_ADDRESS)
+        assert read & FLAGS == FLAGS
+        top.reset(*ports)
+        for address in (model.ROT_PRE_ADDRESS, model.ROT_POST_ADDRESS):
+            assert rot_read(top, address) == 0, ports
+
+        # The first window after the reset reads new, although the last
+        # ROT before it had been read
+        run_periods(top, 1024)
+        assert rot_read(top, model.ROT_PRE_ADDRESS) == read, ports
+
+
+def test_new_flag_axi_reset():
+    top = model.Top(datapath=False)
+    top.write(model.NOISE_PRE_ADDRESS, 0x200)
+    run_periods(top, 1024)
+    read = rot_read(top, model.ROT_PRE_ADDRESS)
+    assert read & FLAGS == FLAGS
+    assert rot_read(top, model.ROT_PRE_ADDRESS) & FLAGS == model.ROT_ENDED
+
+    # The ROT latched before the reset counts as unread, NOISE only acts
+    # on the next window
+    top.reset("rst_axi_n")
+    assert rot_read(top, model.ROT_PRE_ADDRESS) == read
+    assert rot_read(top, model.ROT_PRE_ADDRESS) == read & ~model.ROT_NEW
+    assert rot_read(top, model.ROT_POST_ADDRESS) == 0
+    assert top.read(model.NOISE_PRE_ADDRESS) == (0, model.OKAY)
+
+
+def test_new_flag_resets_together():
+    top = model.Top(datapath=False)
+    run_periods(top, 1024)
+    top.reset("rst_core_n", "rst_axi_n")
+    assert rot_read(top, model.ROT_PRE_ADDRESS) == 0
+
+    # rst_mdms_n alone leaves the flag and the ROT as they were
+    run_periods(top, 1024)
+    top.reset("rst_mdms_n")
+    assert rot_read(top, model.ROT_PRE_ADDRESS) & FLAGS == FLAGS
+    top.reset("rst_mdms_n")
+    assert rot_read(top, model.ROT_PRE_ADDRESS) & FLAGS == model.ROT_ENDED
+
+
+def test_rot_flag_case():
+    case = gen_cases.case_rot_flag()
+    run = gen_cases.Run(case, gen_cases.FORWARD_MARGIN)
+    gen_cases.check_expectations(case, run)
+    news = [(operation["offer"], operation["address"]) for operation, (_, data, _) in
+            zip(case.operations, run.results) if operation["op"] == gen_cases.OP_READ
+            and operation["address"] in (model.ROT_PRE_ADDRESS, model.ROT_POST_ADDRESS)
+            and data & model.ROT_NEW]
+    assert news == [(2090, model.ROT_PRE_ADDRESS), (3600, model.ROT_POST_ADDRESS),
+                    (4120, model.ROT_PRE_ADDRESS)]
+
+
 def test_source_alternation():
     top = model.Top(datapath=False)
     for finger in range(4):
