diff -ruN base/model/saker_model.py work/model/saker_model.py
--- a/model/saker_model.py
+++ b/model/saker_model.py
@@ -16,18 +16,14 @@
 TIMING      = 0x4
 SET_DROPPED = 0x8
 
-# An accepted RB-slot keeps its estimate entry until the weights have read
-# subcarrier 11. The inverter is done at T0 + 295 and each subcarrier takes
-# 6 cycles, so that read lies between T0 + 361 and T0 + 401, the latest issue
-# of its weight word. The window below has some cycles of margin.
-HOLD_ACCEPTED = (350, 410)
-# A rejected RB-slot keeps its entry while it can still be accepted. Five
-# entries are enough for two accepted slots followed by one-tone slots 28
-# cycles apart, the closest that keep the rule, only if a rejected slot's
-# entry is free again 29 cycles after its rejection.
-HOLD_REJECTED = 29
-# A release this close to a chest_sos is taken as unknown.
-SAME_CYCLE_MARGIN = 2
+# A new set takes its entry this many cycles after its chest_sos.
+SET_ENTRY_DELAY = 3
+
+# An accepted RB-slot frees its estimate entry once the weights have read
+# subcarrier 11, by T0 + 359. The entry is taken as held until T0 + 350 and
+# as free from T0 + 402, and unknown in between, so that no case rests on
+# the exact cycle.
+HOLD_ACCEPTED = (350, 402)
 
 
 @dataclass
@@ -54,7 +50,7 @@
 
 @dataclass
 class Entry:
-    """One of the five estimate entries, from its chest_sos to its release."""
+    """One of the five estimate entries, from its allocation to its release."""
     released: int = None
     slot: dict = None
 
@@ -112,7 +108,8 @@
     events: {cycle: Cycle}. configs: [(cycle, Config)], the cycle from which
     the core holds that configuration. A core reset is modelled by a new run.
     After a run, cause_log holds every change of REJECT_CAUSE as (cycle,
-    bits) and unclear lists the inputs whose outcome the interface leaves
+    bits), entry_use the entries in use at each allocation as (cycle,
+    count), and unclear lists the inputs whose outcome the interface leaves
     open.
     """
 
@@ -127,6 +124,7 @@
         slots = []
         self.entries = []
         self.cause_log = []
+        self.entry_use = []
         self.unclear = []
         if last_cycle is None:
             last_cycle = max(events) if events else 0
@@ -136,6 +134,7 @@
         tone_framer = Framer()
         writing = None
         completed = []
+        allocations = []
         ready = None
         armed = False
         current = None
@@ -151,15 +150,9 @@
             # estimate sets
             if config is not None and inputs.chest.valid:
                 if inputs.chest.sos:
-                    if writing is not None and writing["entry"] is not None:
-                        entry = writing["entry"]
-                    else:
-                        if writing is not None:
-                            self.unclear.append((cycle, "chest_sos restarts a set that was not stored"))
-                        entry = self._allocate(cycle, completed, ready)
-                    writing = {"beats": [], "entry": entry, "dropped": entry is None}
-                    if entry is None:
-                        self.cause_log.append((cycle, SET_DROPPED))
+                    restarted = writing
+                    writing = {"beats": [], "entry": None, "dropped": None}
+                    allocations.append((cycle + SET_ENTRY_DELAY, writing, restarted))
                 if writing is not None:
                     writing["beats"].append(inputs.chest.data)
                     if len(writing["beats"]) == 24:
@@ -171,6 +164,20 @@
                     ready["entry"].released = cycle
                 ready = completed.pop(0)
 
+            # A set replaced in this cycle has already freed its entry, but a
+            # rejection of this cycle is decided below and frees it one cycle later.
+            while allocations and allocations[0][0] == cycle:
+                _, chest_set, restarted = allocations.pop(0)
+                if restarted is not None and restarted["entry"] is not None:
+                    chest_set["entry"] = restarted["entry"]
+                else:
+                    if restarted is not None:
+                        self.unclear.append((cycle, "chest_sos restarts a set that was not stored"))
+                    chest_set["entry"] = self._allocate(cycle)
+                chest_set["dropped"] = chest_set["entry"] is None
+                if chest_set["dropped"]:
+                    self.cause_log.append((cycle, SET_DROPPED))
+
             # tones
             kind = tone_framer.step(inputs.tone)
             if pending_first is not None:
@@ -226,38 +233,34 @@
             counters.reject_cause |= bits
         return outputs, counters
 
-    def _allocate(self, cycle, completed, ready):
+    def _allocate(self, cycle):
         """The entry for a new set, or None when all five are in use."""
         held = 0
         maybe = 0
         for entry in self.entries:
-            state = self._entry_state(entry, cycle, completed, ready)
+            state = self._entry_state(entry, cycle)
             held += state == "held"
             maybe += state == "maybe"
+        self.entry_use.append((cycle, held + maybe))
         if held + maybe < SET_ENTRIES:
             entry = Entry()
             self.entries.append(entry)
             return entry
         if held < SET_ENTRIES:
-            self.unclear.append((cycle, f"chest_sos finds {held} entries in use and {maybe} more perhaps"))
+            self.unclear.append((cycle, f"new set finds {held} entries in use and {maybe} more perhaps"))
         return None
 
-    def _entry_state(self, entry, cycle, completed, ready):
-        margin = SAME_CYCLE_MARGIN
+    def _entry_state(self, entry, cycle):
         if entry.released is not None:
-            return "free" if entry.released < cycle - margin else "maybe"
+            return "free"
         slot = entry.slot
-        if slot is None:
-            replaced_soon = (ready is not None and ready["entry"] is entry and completed
-                             and completed[0]["ready_at"] <= cycle + margin)
-            return "maybe" if replaced_soon else "held"
-        if "decided" not in slot or slot["decided"] >= cycle - margin:
-            return "held" if slot["causes"] == 0 else "maybe"
-        if slot["causes"] == 0:
-            if cycle + margin < slot["start"] + HOLD_ACCEPTED[0]:
-                return "held"
-            return "maybe" if cycle - margin <= slot["start"] + HOLD_ACCEPTED[1] else "free"
-        return "maybe" if cycle < slot["decided"] + HOLD_REJECTED else "free"
+        if slot is None or "decided" not in slot:
+            return "held"
+        if slot["causes"]:
+            return "free" if slot["decided"] < cycle else "held"
+        if cycle < slot["start"] + HOLD_ACCEPTED[0]:
+            return "held"
+        return "maybe" if cycle < slot["start"] + HOLD_ACCEPTED[1] else "free"
 
     def _check_beat(self, slot, offset, kind, inputs):
         phase = offset % self.cpt
diff -ruN base/tests/cases/README.rst work/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -5,7 +5,9 @@
 Every file in this folder is generated by ``tests/gen_cases.py`` from the
 reference model in ``model/`` and must not be edited. ``make cases`` (or
 ``python3 tests/gen_cases.py``) writes them again, and the generator is
-deterministic, so a rerun on an unchanged model gives the same files.
+deterministic, so a rerun on an unchanged model gives the same files. It
+stops with an error if the model drops an estimate set in any run, because
+no input sequence may fill all five entries.
 
 Each run of the top-level testbench reads four files, named after the run
 (``+test=NAME``). They are read with ``$readmemh``, hold one record a line
diff -ruN base/tests/gen_cases.py work/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -17,8 +17,8 @@
 
 from irc_arith import (PAIRS, bit_length, covariance, invert, inverse_matrix, residual,  # noqa: E402
                        round_shift, saturate, to_unsigned, weights)
-from saker_model import (NO_SET, NO_SOFT, SET_DROPPED, TIMING, Beat, Config, Counters, Cycle,  # noqa: E402
-                         SakerModel, join_beat, split_beat, split_soft)
+from saker_model import (NO_SET, NO_SOFT, SET_DROPPED, SET_ENTRIES, SET_ENTRY_DELAY, TIMING, Beat,  # noqa: E402
+                         Config, Counters, Cycle, SakerModel, join_beat, split_beat, split_soft)
 
 # ----------------------------------------------------------------------------
 # Bench constants
@@ -241,6 +241,8 @@
         self.notes = []
         self.end_cycle = None
         self.cause_checks = []
+        self.accepted_marks = []
+        self.full_entries = []
 
     # stimulus
 
@@ -500,6 +502,7 @@
         outputs = {}
         slots = []
         self.cause_events_by_segment = []
+        self.entry_use = []
         for fall, start, end in segments:
             def state_at(cycle):
                 state = dict(DEFAULTS)
@@ -535,6 +538,9 @@
             model = TracingModel(CPT)
             result, _ = model.run(events, configs, stop - start - 1)
             assert not model.unclear, f"{self.name}: {[(cycle + start, text) for cycle, text in model.unclear]}"
+            dropped = [cycle + start for cycle, bits in model.cause_log if bits & SET_DROPPED]
+            assert not dropped, f"{self.name}: estimate sets dropped at {dropped}, which no input sequence may do"
+            self.entry_use += [(cycle + start, count) for cycle, count in model.entry_use]
             self.cause_events_by_segment.append([(cycle + start, bits) for cycle, bits in model.cause_log])
             if end is not None:
                 # rst_n reaches the core a few cycles after it falls, so no cause may change then
@@ -556,6 +562,12 @@
         self.outputs = outputs
         self.slots = slots
         self.clears = clears
+        accepted = {slot["absolute"] for slot in slots if slot["ok"] and not slot["cut"]}
+        refused = [mark for mark in self.accepted_marks if mark not in accepted]
+        assert not refused, f"{self.name}: RB-slots at {refused} were not accepted"
+        use = dict(self.entry_use)
+        short = [(cycle, use.get(cycle)) for cycle in self.full_entries if use.get(cycle) != SET_ENTRIES - 1]
+        assert not short, f"{self.name}: sets that should find four entries in use find {short}"
 
         for cycle in outputs:
             assert cycle - LATENCY in self.tones
@@ -872,8 +884,9 @@
 # the same clear latency in clk cycles.
 SWEEP_PHASE_PS = 2000
 SWEEP_PHASE_TOLERANCE_PS = 150
-# The dropped set moves from the clear's record cycle to 59 cycles after it,
-# beyond the 12 hclk cycles that a transfer to the core may take.
+# The first swept rejection moves from 1 to 60 cycles after the clear's
+# record cycle, beyond the 12 hclk cycles that a transfer to the core may
+# take.
 SWEEP_STEPS = 60
 # The snapshot handshake runs freely, one round trip every 6 hclk cycles.
 # Rejections 46 round trips of 27 cycles and one cycle apart move 1027 ps
@@ -907,14 +920,15 @@
     return max(list(case.tones) + list(case.chest)) + LATENCY + SNAPSHOT_LAG + 60
 
 
-def fill_and_drop(case, t, datas, third=None):
-    """Three accepted RB-slots from t and two spare sets, so that the set after them is dropped.
+def fill_entries(case, t, datas, third=None):
+    """Three accepted RB-slots from t, two spare sets and a last set that needs the fifth entry.
 
     While the third slot runs, its set and those of the two slots before it
     are held, the first spare set is ready and the second has just been
     completed. Both spare sets end after the third slot's tone_sos, so that
-    neither is bound. third: the options of the third slot. Returns the
-    cycle of the dropped set's chest_sos.
+    neither is bound. The last set takes its entry in the cycle in which the
+    second spare set becomes ready and frees the first. third: the options
+    of the third slot. Returns the cycle of the last set's chest_sos.
     """
     case.spread_set(t - 40, datas[0].estimates)
     for index in range(3):
@@ -922,10 +936,13 @@
         case.slot(start, datas[index], **(third if index == 2 and third else {}))
         if index < 2:
             case.spread_set(start + 6, datas[index + 1].estimates)
+        if index < 2 or not third:
+            case.accepted_marks.append(start)
     spare = t + 2 * SLOT_CYCLES - 26
     case.spread_set(spare, datas[3].estimates)
     case.spread_set(spare + 24, datas[4].estimates)
     case.spread_set(spare + 48, datas[5].estimates)
+    case.full_entries.append(spare + 48 + SET_ENTRY_DELAY)
     return spare + 48
 
 
@@ -1244,7 +1261,9 @@
     quiet = case.final_counters()
     case.closing_reads(quiet)
     first_cause_slot = len(case.slot_marks)
-    rejection_causes(case, quiet + 200)
+    t = rejection_causes(case, quiet + 200)
+    t = entry_window(case, t)
+    entry_stretch(case, t)
     case.finish()
 
     def check(case):
@@ -1263,12 +1282,14 @@
         drift = HANDSHAKE_SPACING * CLK_PS % HANDSHAKE_PS
         case.notes.append(f"rejection swept over the snapshot handshake from cycle {case.handshake_rejections[0]} "
                           f"in {HANDSHAKE_STEPS} steps of {drift} ps")
+        check_entry_window(case)
+        check_entry_stretch(case)
     case.build(check)
     return case
 
 
 def rejection_causes(case, t):
-    """Each cause alone and together, dropped sets, and clears in traffic and swept over a drop and a rejection."""
+    """Each cause alone and together, full estimate entries, and clears in traffic and swept over two rejections."""
     rng = random.Random(1061)
 
     def fresh():
@@ -1329,23 +1350,23 @@
     t = isolated(t, lambda start: case.slot(start, fresh(), missing_soft=(5,), missing_second=(60,)),
                  NO_SET | NO_SOFT | TIMING)
 
-    # a dropped set alone, then the RB-slot that binds it
+    # every entry in use, then the RB-slot that binds the last set
     case.clear_counters(t)
     case.read_causes(t + 400, expect=0)
-    fill_and_drop(case, t + 500, [fresh() for _ in range(6)])
-    t = checked(SET_DROPPED)
+    fill_entries(case, t + 500, [fresh() for _ in range(6)])
+    t = checked(0)
     case.slot(t, fresh())
-    t = checked(SET_DROPPED | NO_SET)
+    case.accepted_marks.append(t)
+    t = checked(0)
 
-    # every bit, then writes that must not change it
+    # every rejection cause after a full set of entries, then writes that
+    # must not change it
     case.clear_counters(t)
     case.read_causes(t + 400, expect=0)
-    fill_and_drop(case, t + 500, [fresh() for _ in range(6)])
-    case.slot(t + 500 + 3 * SLOT_CYCLES, fresh(), missing_soft=(5,), missing_second=(60,))
-    t = checked(SET_DROPPED | NO_SET | NO_SOFT | TIMING)
+    t = all_causes(case, t + 500, fresh)
     case.write(t, REJECT_CAUSE, 0x0)
     case.write(t, REJECT_CAUSE, 0xFFFFFFFF)
-    case.read_causes(t + 100, expect=SET_DROPPED | NO_SET | NO_SOFT | TIMING)
+    case.read_causes(t + 100, expect=NO_SET | NO_SOFT | TIMING)
     t += 200
 
     # Clear in mid-traffic, between the rejections of RB-slots 1 and 3,
@@ -1371,22 +1392,24 @@
         case.read_causes(start + 6 * SLOT_CYCLES - 40)
     t = checked(TIMING | NO_SET)
 
-    # A clear swept over a dropped set and, two cycles later, the rejection
-    # of the third slot, which a tone_sos closes there. From step to step the
-    # two move one cycle later against the clear. The third slot still holds
-    # its entry at the drop, since nothing is wrong with it yet, and the new
-    # slot binds the first spare set. Its dropped successor is bound only
-    # after the read, by a one-tone slot whose rejection the next clear
-    # removes.
+    # A clear swept over two rejections CPT cycles apart. A one-tone slot
+    # closes the third slot one cycle after the last set's chest_sos, with
+    # NO_SOFT and TIMING, and binds the first spare set. The next tone_sos
+    # closes it in turn, with TIMING alone, and binds the second spare set
+    # in the cycle in which that set becomes ready. The last set then takes
+    # the third slot's entry, and an RB-slot after the read binds it. From
+    # step to step the rejections move one cycle later against the clear.
     for step in range(SWEEP_STEPS):
         write = phase_aligned(t + 200)
-        drop = write + step
-        start = drop - 2 * SLOT_CYCLES - 22
-        fill_and_drop(case, start, [fresh() for _ in range(6)], third={"count": 12})
-        case.slot(drop + CPT, fresh())
+        last = write + step
+        start = last - 2 * SLOT_CYCLES - 22
+        fill_entries(case, start, [fresh() for _ in range(6)], third={"count": 11, "missing_soft": (3,)})
+        case.slot(last + 1, fresh(), count=1)
+        case.slot(last + 1 + CPT, fresh())
         case.write(write, CTRL, 0x3 | CLEAR)
         case.read_causes(write + 700, sweep=CPT)
-        case.slot(write + 800, fresh(), count=1)
+        case.slot(write + 800, fresh())
+        case.accepted_marks += [last + 1 + CPT, write + 800]
         t = write + 800 + SLOT_CYCLES + 310
 
     t = isolated(t + 400, lambda start: with_set(start, count=73), TIMING)
@@ -1405,6 +1428,122 @@
         case.slot(reject - SLOT_CYCLES, fresh(), count=1)
         case.poll_causes(reject - HANDSHAKE_LEAD, HANDSHAKE_READS)
         case.handshake_rejections.append(reject)
+    return reject + 600
+
+
+# Set C of the entry window starts this many cycles after RB-slot n's tone_sos.
+WINDOW_OFFSETS = (49, 50, 51)
+
+
+def entry_window(case, t):
+    """Three estimate sets back to back after the tone_sos of RB-slot n, the last one for RB-slot n + 1.
+
+    RB-slots n - 2 to n hold their entries, set A is ready and set B becomes
+    ready in the cycle in which set C takes the entry that A frees. Returns
+    a quiet cycle.
+    """
+    rng = random.Random(1062)
+    case.clear_counters(t)
+    case.read_causes(t + 400, expect=0)
+    t += 500
+    case.window = []
+    for offset in WINDOW_OFFSETS:
+        datas = [realistic_slot(rng) for _ in range(6)]
+        case.spread_set(t - 40, datas[0].estimates)
+        for index in range(3):
+            case.slot(t + SLOT_CYCLES * index, datas[index])
+            if index < 2:
+                case.spread_set(t + SLOT_CYCLES * index + 6, datas[index + 1].estimates)
+        t0 = t + 2 * SLOT_CYCLES
+        case.spread_set(t0 + 1, datas[3].estimates)
+        case.spread_set(t0 + 25, datas[4].estimates)
+        case.spread_set(t0 + offset, datas[5].estimates)
+        case.full_entries.append(t0 + offset + SET_ENTRY_DELAY)
+        case.slot(t0 + SLOT_CYCLES, datas[5])
+        case.accepted_marks += [t + SLOT_CYCLES * index for index in range(4)]
+        moment = settled(case)
+        errors = [case.op(moment, OP_READ, addr=ERRORS)]
+        case.read_cause(moment, expect=0)
+        errors.append(case.op(moment, OP_READ, addr=ERRORS))
+        for op in errors:
+            op["errors_read"] = True
+        case.window.append((t0, offset, datas[5], errors))
+        t = moment + 300
+    return t
+
+
+STRETCH_SLOTS = 60
+
+
+def entry_stretch(case, t):
+    """Back-to-back RB-slots with estimate sets at random spacings. Returns a quiet cycle.
+
+    Sets follow each other directly or one to three cycles apart, some are
+    restarted by an early chest_sos, and some end one to four cycles before
+    a tone_sos, which then binds the set before them or none.
+    """
+    rng = random.Random(1063)
+    case.clear_counters(t)
+    case.read_causes(t + 400, expect=0)
+    t += 500
+    starts = [t + SLOT_CYCLES * index for index in range(STRETCH_SLOTS)]
+    for start in starts:
+        case.slot(start, realistic_slot(rng))
+    case.spread_set(t - 40, realistic_slot(rng).estimates)
+    case.stretch = {"restarts": 0, "close": 0, "late": 0}
+    cursor = t + 1
+    limit = starts[-1] - 30
+    while cursor < limit:
+        estimates = realistic_slot(rng).estimates
+        pick = rng.random()
+        following = [start for start in starts if start > cursor + 26]
+        if pick < 0.3 and following:
+            end = following[0] - rng.randint(1, 4)
+            if end - 23 >= cursor:
+                case.spread_set(end - 23, estimates)
+                case.stretch["late"] += 1
+                cursor = end + 1 + rng.randint(0, 2)
+                continue
+        if pick < 0.55:
+            count = rng.randint(1, 23)
+            case.estimate_set([cursor + beat for beat in range(count)], estimates, count=count)
+            case.stretch["restarts"] += 1
+            cursor += count + rng.randint(0, 2)
+            continue
+        spacing = rng.choice([1, 1, 1, 2])
+        end = case.spread_set(cursor, estimates, spacing)
+        gap = rng.choice([0, 1, 2, rng.randint(3, 60)])
+        case.stretch["close"] += gap <= 2
+        cursor = end + 1 + gap
+    case.stretch["first"] = starts[0]
+    case.stretch["last"] = starts[-1]
+    moment = settled(case)
+    case.read_causes(moment)
+    return moment + 100
+
+
+def check_entry_stretch(case):
+    first, last = case.stretch["first"], case.stretch["last"]
+    slots = [slot for slot in case.slots if first <= slot["absolute"] <= last]
+    accepted = sum(1 for slot in slots if slot["ok"])
+    use = [count for cycle, count in case.entry_use if first <= cycle <= last + SLOT_CYCLES]
+    full = sum(1 for count in use if count == SET_ENTRIES - 1)
+    assert len(slots) == STRETCH_SLOTS and max(use) < SET_ENTRIES and full > 0, (len(slots), max(use), full)
+    case.notes.append(f"entry stretch: {accepted} of {len(slots)} RB-slots accepted, {len(use)} sets stored, "
+                      f"{full} of them with four entries in use, {case.stretch['restarts']} restarted, "
+                      f"{case.stretch['close']} followed within three cycles, "
+                      f"{case.stretch['late']} ending four cycles or less before a tone_sos")
+
+
+def check_entry_window(case):
+    """Every set C is stored, bound to RB-slot n + 1 and read back with no rejection."""
+    for t0, offset, data, errors in case.window:
+        slot = next(slot for slot in case.slots if slot["absolute"] == t0 + SLOT_CYCLES)
+        first_beat = join_beat(data.estimates[0][0:2])
+        assert slot["set"]["beats"][0] == first_beat, f"{case.name}: RB-slot {t0 + SLOT_CYCLES} lost set C"
+        assert all(op["errors"] == (0, 0) for op in errors), [op["errors"] for op in errors]
+    case.notes.append(f"entry window: set C from T0 + {', '.join(str(o) for o in WINDOW_OFFSETS)} "
+                      f"stored with four entries in use")
 
 
 # ----------------------------------------------------------------------------
@@ -1728,7 +1867,7 @@
         slots = case.slots[:14]
         assert all(slot["ok"] or slot["cut"] for slot in slots)
         cut = sum(1 for slot in slots if slot["cut"])
-        assert len(case.slots) == 21 and cut == 11, (len(case.slots), cut)
+        assert len(case.slots) == 22 and cut == 11, (len(case.slots), cut)
         case.notes.append(f"{len(slots) - cut} RB-slots complete and {cut} with tones lost to a reset, over "
                           f"{len(case.segments) - 1} core reset segments, then the rejection causes")
     case.build(check)
@@ -1736,11 +1875,16 @@
 
 
 def all_causes(case, t, fresh):
-    """Every REJECT_CAUSE bit from one dropped set and the RB-slot that binds it. Returns a quiet cycle."""
-    fill_and_drop(case, t, [fresh() for _ in range(6)])
+    """Every rejection cause after a full set of entries. Returns a quiet cycle.
+
+    The RB-slot that binds the last set has NO_SOFT and TIMING, and the one
+    after it finds no set.
+    """
+    fill_entries(case, t, [fresh() for _ in range(6)])
     case.slot(t + 3 * SLOT_CYCLES, fresh(), missing_soft=(5,), missing_second=(60,))
+    case.slot(t + 4 * SLOT_CYCLES, fresh())
     moment = settled(case)
-    case.read_causes(moment, expect=SET_DROPPED | NO_SET | NO_SOFT | TIMING)
+    case.read_causes(moment, expect=NO_SET | NO_SOFT | TIMING)
     return moment + 100
 
 
@@ -1830,7 +1974,7 @@
 
     def check(case):
         assert all(slot["ok"] for slot in case.slots[:10])
-        assert len(case.slots) == 3 + 2 * 3 + 1 + 5, len(case.slots)
+        assert len(case.slots) == 3 + 2 * 3 + 1 + 6, len(case.slots)
     case.build(check)
     return case
 
@@ -1851,7 +1995,7 @@
     case.read_cause(fall, value=0)
     case.read_causes(fall, all_or_none=True)
     release = fall + int(math.ceil(6 * HCLK_IN_CLK))
-    case.read_causes(release + SNAPSHOT_LAG + 40, expect=SET_DROPPED | NO_SET | NO_SOFT | TIMING)
+    case.read_causes(release + SNAPSHOT_LAG + 40, expect=NO_SET | NO_SOFT | TIMING)
 
 
 # ----------------------------------------------------------------------------
