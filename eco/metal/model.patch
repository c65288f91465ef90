--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -80,10 +80,10 @@
 class Case:
     """Tables, key stream, states and access script of one bench run"""
 
-    def __init__(self, name, num_banks):
+    def __init__(self, name, num_banks, refuse_reserved=True):
         self.name = name
         self.num_banks = num_banks
-        self.registers = RegisterFile(num_banks)
+        self.registers = RegisterFile(num_banks, refuse_reserved)
         self.loads = []
         self.named = []
         self.keys = []
@@ -102,7 +102,8 @@
     def load(self, engine, table, row, value):
         """A row written before traffic, in the way the bench writes it"""
         self.loads.append((engine, table, row, value))
-        self.registers.load_row(engine, table, row, value)
+        accesses = self.registers.load_row(engine, table, row, value)
+        assert accesses[-1].response == OKAY, (self.name, engine, table, row)
 
     def name_row(self, phase, next_state, engine, table, row, value):
         """A row that the bench writes itself, and the state it leads to"""
@@ -580,9 +581,11 @@
 
 # Reads of one row in several engines
 
-def build_reads(num_banks, seed=4004):
+def build_reads(num_banks, seed=4004, name="reads", refuse_reserved=False):
     rng = random.Random(seed)
-    case = Case("reads", num_banks)
+    # The all-ones rule rows hold the reserved values. Where the register map refuses them, bit 0 of each reserved
+    # field is cleared instead.
+    case = Case(name, num_banks, refuse_reserved)
     places = [(TABLE_ROOT, 0), (TABLE_LEVEL1, 5), (TABLE_LEVEL2, 33), (TABLE_RULE0, 77),
               (TABLE_RULE0 + num_banks - 1, 200)]
     patterns = [
@@ -595,6 +598,8 @@
         for engine in range(NUM_ENGINES):
             value = patterns[engine]()
             if table >= TABLE_RULE0:
+                if refuse_reserved:
+                    value = without_reserved(value)
                 value = fix_parity(value)
             case.load(engine, table, row, value)
 
@@ -1122,6 +1127,167 @@
     return case
 
 
+# Reserved rule values
+
+RESERVED_LEVEL1_ROWS = (2, 7, 11, 14)
+RESERVED_LEVEL2_ROWS = (9, 22, 40, 57)
+RESERVED_BUCKET_BASES = (0x10, 0x4C, 0x93, 0xE8)
+RESERVED_KINDS = ((RESERVED, None), (None, RESERVED), (RESERVED, RESERVED))
+BENCH_MAX_STATES = 255
+BENCH_MAX_ACCESSES = 4096
+
+
+def with_fields(row, priority=None, action=None):
+    """A row with bits 119:104 or 247:232 replaced"""
+    if priority is not None:
+        row = row & ~(MASK16 << 104) | (priority << 104)
+    if action is not None:
+        row = row & ~(MASK16 << 232) | (action << 232)
+    return row
+
+
+def without_reserved(row):
+    """The row with bit 0 of a reserved priority or action cleared"""
+    for low in (104, 232):
+        if bits(row, low + 15, low) == RESERVED:
+            row &= ~(1 << low)
+    return row
+
+
+def build_reserved(num_banks, seed=10010):
+    """Rule rows with the reserved priority or action refused in every bank and engine, each single-bit step below
+    them accepted and hit, and the same bits accepted in every node table"""
+    rng = random.Random(seed)
+    case = Case("reserved", num_banks)
+    classifier = case.classifier
+    lanes = 2 * num_banks
+
+    # lane 2b steps the priority of bank b in engine b % 4, lane 2b + 1 its action in engine (b + 2) % 4
+    def owner(lane):
+        bank = lane // 2
+        return (bank + 2 * (lane % 2)) % NUM_ENGINES, TABLE_RULE0 + bank
+
+    def bucket(engine, lane):
+        return RESERVED_BUCKET_BASES[engine] + lane
+
+    # every engine sends lane r to its own bucket r on the destination port
+    for engine in range(NUM_ENGINES):
+        level1 = RESERVED_LEVEL1_ROWS[engine]
+        level2 = RESERVED_LEVEL2_ROWS[engine]
+        case.load(engine, TABLE_ROOT, 0, node_row([], 0, base=level1))
+        case.load(engine, TABLE_LEVEL1, level1, node_row([], 3, base=level2))
+        case.load(engine, TABLE_LEVEL2, level2, node_row([0x1000 * (lane + 1) for lane in range(lanes - 1)], 0,
+                                                         base=RESERVED_BUCKET_BASES[engine]))
+
+    # two keys a lane: one of the protocol that the lane's rule matches, one of another
+    match_key = {}
+    for lane in range(lanes):
+        for protocol in (PROTOCOL_MATCH, PROTOCOL_OTHER):
+            key = make_key(protocol, rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16),
+                           0x1000 * lane + rng.getrandbits(12))
+            assert all(engine.path(key)[2] == bucket(engine.index, lane) for engine in classifier.engines)
+            case.keys.append(key)
+            if protocol == PROTOCOL_MATCH:
+                match_key[lane] = key
+    rng.shuffle(case.keys)
+
+    # the lane's rule, and a catch-all of low priority in the next engine and bank for the other protocol
+    current = {}
+    for lane in range(lanes):
+        engine, table = owner(lane)
+        value = rng.getrandbits(96) | (PROTOCOL_MATCH << 96)
+        current[lane] = rule_row(value, 0xFF << 96, 0x4000 + lane, 0x4100 + lane, 1, rng.getrandbits(7),
+                                 rng.getrandbits(6))
+        case.load(engine, table, bucket(engine, lane), current[lane])
+        neighbour = (engine + 1) % NUM_ENGINES
+        case.load(neighbour, TABLE_RULE0 + (table - TABLE_RULE0 + 1) % num_banks, bucket(neighbour, lane),
+                  catch_all(0x0100 + lane, 0x0200 + lane))
+    assert case.snapshot() == 0
+
+    def lookups():
+        return [classifier.lookup(key) for key in case.keys]
+
+    def command(engine, table, row, value, response):
+        case.script_row(engine, table, row, value)
+        assert case.script[-1][0].response == response, (engine, table, row, response)
+
+    def read_back(engine, table, row):
+        for word in range(ROW_WORDS):
+            case.read(row_window_address(engine, table, row, word))
+
+    def refuse(engine, table, row, value):
+        """A refused command, which the keys would see had it been written, then COMMAND, the staged fields and
+        the row read back unchanged"""
+        before = lookups()
+        saved = classifier.engines[engine].read_row(table, row)
+        classifier.engines[engine].write_row(table, row, value)
+        assert lookups() != before, (engine, table, row)
+        classifier.engines[engine].write_row(table, row, saved)
+        command(engine, table, row, value, SLVERR)
+        case.read(ADDRESS_COMMAND)
+        case.read(ADDRESS_STAGE + 12)
+        case.read(ADDRESS_STAGE + 28)
+        read_back(engine, table, row)
+
+    # The reserved bits in every node table of every engine. The root and level-1 rows on the lanes' path keep
+    # their base and give index 0 (select 7 and nonzero boundaries), so the lookups stay as they were.
+    for engine in range(NUM_ENGINES):
+        places = [(TABLE_ROOT, 0, RESERVED_LEVEL1_ROWS[engine]),
+                  (TABLE_LEVEL1, RESERVED_LEVEL1_ROWS[engine], RESERVED_LEVEL2_ROWS[engine]),
+                  (TABLE_LEVEL2, (RESERVED_LEVEL2_ROWS[engine] + 1) % 64, rng.getrandbits(8))]
+        for table, row, base in places:
+            node = node_row([rng.randrange(1, 0x10000) for _ in range(BOUNDARY_SLOTS)], 7,
+                            count=rng.randrange(1, 15), base=base)
+            for priority, action in RESERVED_KINDS:
+                before = lookups()
+                command(engine, table, row, with_fields(node, priority, action), OKAY)
+                assert lookups() == before, (engine, table, row)
+                read_back(engine, table, row)
+
+    for bank in range(num_banks):
+        table = TABLE_RULE0 + bank
+        priority_lane = 2 * bank
+
+        # every reserved kind refused in this bank of every engine, at a row that a lane's key reaches
+        for engine in range(NUM_ENGINES):
+            lane = next((lane for lane in (2 * bank, 2 * bank + 1) if owner(lane)[0] == engine), priority_lane)
+            for priority, action in RESERVED_KINDS:
+                value = with_fields(current[lane], priority if priority else 0x6000 + lane, action)
+                refuse(engine, table, bucket(engine, lane), fix_parity(value))
+
+        # a refused command, and at once an accepted one of the same staged row to a level-2 row
+        engine, _ = owner(priority_lane)
+        staged = case.registers.staged_row()
+        before = lookups()
+        command(engine, table, bucket(engine, priority_lane), staged, SLVERR)
+        spare_row = (RESERVED_LEVEL2_ROWS[engine] + 2 + bank) % 64
+        command(engine, TABLE_LEVEL2, spare_row, staged, OKAY)
+        assert lookups() == before, bank
+        case.read(ADDRESS_COMMAND)
+        read_back(engine, TABLE_LEVEL2, spare_row)
+
+        # each single bit cleared from the reserved value: accepted, read back and hit by the lane's key
+        for lane in (2 * bank, 2 * bank + 1):
+            engine, _ = owner(lane)
+            for bit in range(16):
+                step = RESERVED & ~(1 << bit)
+                if lane % 2 == 0:
+                    value = fix_parity(with_fields(current[lane], priority=step))
+                else:
+                    value = fix_parity(with_fields(current[lane], action=step))
+                command(engine, table, bucket(engine, lane), value, OKAY)
+                rule = decode_rule(value)
+                result = classifier.lookup(match_key[lane])
+                assert (result.hit, result.priority, result.action, result.engine, result.bank) == \
+                    (1, rule["priority"], rule["action"], engine, bank), (lane, bit, result)
+                read_back(engine, table, bucket(engine, lane))
+            current[lane] = value
+
+    assert len(case.snapshots) <= BENCH_MAX_STATES, len(case.snapshots)
+    assert len(case.script) <= BENCH_MAX_ACCESSES, len(case.script)
+    return case
+
+
 def summary(case, results):
     hits = [result for result in results[0] if result.hit]
     engines = sorted({result.engine for result in hits})
@@ -1152,8 +1318,13 @@
     print("parity: every bank and half fails, beside matches and hits")
     walk = build_parity_walk(banks)
     print("parity walk: each bit of every bank's row fails alone, for every engine")
+    reserved = build_reserved(banks)
+    refused = sum(1 for access, *_ in reserved.script if access.address == ADDRESS_COMMAND and access.write
+                  and access.response == SLVERR)
+    print(f"reserved: {refused} commands refused, {len(reserved.snapshots) - 1} accepted")
     cases = [workload, priority, build_update(banks), build_nodes(banks), build_reads(banks), build_errors(banks),
-             build_reset(banks), parity, walk]
+             build_reset(banks), parity, walk, reserved,
+             build_reads(banks, name="reads_metal", refuse_reserved=True)]
 
     for case in cases:
         results = case.write_files(options.out)
--- a/model/pce_model.py
+++ b/model/pce_model.py
@@ -291,9 +291,10 @@
 class RegisterFile:
     """The slave's register map over the classifier's tables, one request at a time"""
 
-    def __init__(self, num_banks):
+    def __init__(self, num_banks, refuse_reserved=True):
         self.classifier = Classifier(num_banks)
         self.num_banks = num_banks
+        self.refuse_reserved = refuse_reserved
         self.stage = [0] * ROW_WORDS
         self.command = 0
         self.cleared = True
@@ -318,6 +319,12 @@
         return strobe == 0xF and fields["write"] == 1 and fields["reserved"] == 0 \
             and self.mapped(fields["engine"], fields["table"], fields["row"])
 
+    def reserved_rule(self, value):
+        """A rule-bank command whose staged row holds the reserved value in its priority or action"""
+        row = self.staged_row()
+        return decode_command(value)["table"] >= TABLE_RULE0 \
+            and RESERVED in (bits(row, 119, 104), bits(row, 247, 232))
+
     def write(self, address, data, strobe=0xF):
         address &= ADDRESS_MASK & ~3
         data &= MASK32
@@ -329,6 +336,8 @@
         if address == ADDRESS_COMMAND:
             if not self.command_valid(data, strobe):
                 return Access(True, address, data, strobe, SLVERR)
+            if self.refuse_reserved and self.reserved_rule(data):
+                return Access(True, address, data, strobe, SLVERR)
             fields = decode_command(data)
             self.command = data
             self.classifier.engines[fields["engine"]].write_row(fields["table"], fields["row"], self.staged_row())
