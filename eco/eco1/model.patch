--- a/model/gfe_model.py
+++ b/model/gfe_model.py
@@ -15,6 +15,17 @@
 MAX_LENGTH_RESET = 9600
 
 ID_VALUE = 0x47464531
+SYNC_LOST = 1 << 2      # STATUS bit 2
+
+# A header in word L is delineated once word L + 1 is in the FIFO, and what it does reaches the registers
+# about 15 words later at the bench's rate. A STATUS access posted before word A therefore sees every
+# loss or state change of a word before A - LOSS_WINDOW. If the stream waits for the access, it sees none
+# from word A - 1 on, and an access that the stream does not wait for is done within LATE_WORDS words.
+# A core reset is in force for every access posted RESET_WORDS words after it.
+LOSS_WINDOW = 24
+LATE_WORDS = 150
+RESET_WORDS = 8
+CMF_WORDS = 8           # a client management frame reaches STATUS within this many words of its last word
 
 REGISTERS = {
     "ID": 0x000,
@@ -192,6 +203,14 @@
 
 
 @dataclass
+class StatusAccess:
+    write: bool = False
+    data: int = 0
+    waits: bool = True      # the stream stops until the access has ended
+    cut: bool = False       # rst_reg_n may abandon it on either side of its clk_core part
+
+
+@dataclass
 class Result:
     counters: dict
     status: int
@@ -199,6 +218,28 @@
     records: list = field(default_factory=list)
     stored: list = field(default_factory=list)      # records in order of storage
     optional: set = field(default_factory=set)      # offsets of frames that capacity slack may store
+    status_mask: int = 0                            # STATUS bits that may read either way at the end
+    status_reads: list = field(default_factory=list)    # (value, either mask) of each STATUS read
+    losses: list = field(default_factory=list)      # word of each header that lost SYNC
+
+
+class SyncLost:
+    """STATUS bit 2, cycle by cycle: set at the edge at which SYNC_LOSS counts a loss, cleared by the
+    clk_core part of a write with bit 2 high, and by rst_core_n alone of the resets."""
+
+    def __init__(self):
+        self.value = 0
+
+    def edge(self, counting=False, clear=False, reset=False):
+        """One clk_core edge, returning what a read performed at it gets."""
+        old = self.value
+        if reset:
+            self.value = 0
+        elif counting:
+            self.value = 1
+        elif clear:
+            self.value = 0
+        return old
 
 
 class Receiver:
@@ -207,7 +248,8 @@
     Events are (word, kind, value) with kinds "config" (max_length from this word on),
     "hold" (shim request held at 0 from this word, so capacity applies), "drain" (buffer
     emptied before this word), "abort" (FIFO cleared by an ODU-side reset at this word,
-    stream resumes at value), and "clear" (the same for a core reset).
+    stream resumes at value), "clear" (the same for a core reset), and "status" (a
+    StatusAccess posted before this word).
     """
 
     def __init__(self, options=None, slack_blocks=64):
@@ -228,6 +270,9 @@
         self.slack = None
         self.stream = stream
         self.limit = WORD_BYTES * (word_count - 1)
+        self.losses = []
+        self.changes = []       # (first word, last word, field, value) in stream order
+        self.core_resets = []
 
         configs = sorted((w, v) for w, k, v in events if k == "config")
         phases = sorted((w, k) for w, k, v in events if k in ("hold", "drain"))
@@ -246,14 +291,80 @@
                 self.upi = 0
                 self.cmf_seen = 0
                 self.config_floor = word
+                self.core_resets.append(word)
+            else:
+                # the return to HUNT waits for the FIFO to be cleared, and SYNC_LOSS does not count it
+                self.changes.append((word, resume - 1, "state", HUNT))
             segment_start = resume
         self._segment(segment_start * WORD_BYTES, self.limit, cut=False)
         self.config = self._max_length_for(word_count)
 
         if odu_frames is not None:
             self.counters["ODU_FRAMES"] = odu_frames
-        status = self.state | (self.upi << 8) | (self.cmf_seen << 16)
-        return Result(dict(self.counters), status, self.config, self.records, self.stored, self.optional)
+        accesses = sorted(((w, v) for w, k, v in events if k == "status"), key=lambda a: a[0])
+        self.clears = []
+        reads = []
+        for word, access in accesses:
+            if access.write:
+                if access.data & SYNC_LOST:
+                    first, last, _ = self._window(word, access)
+                    self.clears.append((first, last, access.cut))
+            else:
+                reads.append(self._read_status(word, access))
+        alarm, alarm_mask = self._sync_lost(float("inf"), float("inf"), self._floor(float("inf"), True))
+        status = self.state | (alarm << 2) | (self.upi << 8) | (self.cmf_seen << 16)
+        return Result(dict(self.counters), status, self.config, self.records, self.stored, self.optional,
+                      alarm_mask << 2, reads, list(self.losses))
+
+    # STATUS AS READ AT THE PORT
+
+    def _floor(self, word, waits):
+        """The word of the last core reset in force for an access posted before `word`."""
+        floor = 0
+        for reset in self.core_resets:
+            if word >= reset + RESET_WORDS:
+                floor = reset
+            elif word > reset or not waits and word + LATE_WORDS > reset:
+                raise ValueError(f"STATUS access at word {word} too close to the core reset at {reset}")
+        return floor
+
+    def _window(self, word, access):
+        first = word - LOSS_WINDOW
+        last = word - 1 if access.waits else word + LATE_WORDS
+        return first, last, self._floor(word, access.waits)
+
+    def _read_status(self, word, access):
+        """(value, mask) of a read of STATUS, where the bits in mask may read either way."""
+        first, last, floor = self._window(word, access)
+        value = 0
+        mask = 0
+        for name, shift, initial in (("state", 0, HUNT), ("cmf", 8, 0)):
+            values = {initial}
+            for begin, end, kind, change in self.changes:
+                if kind != name or begin < floor:
+                    continue
+                if end < first:
+                    values = {change}
+                elif begin < last:
+                    values.add(change)
+            low = min(values)
+            value |= low << shift
+            for other in values:
+                mask |= (other ^ low) << shift
+        alarm, alarm_mask = self._sync_lost(first, last, floor)
+        return value | (alarm << 2), mask | (alarm_mask << 2)
+
+    def _sync_lost(self, first, last, floor):
+        """(value, mask) of bit 2 for an access between words `first` and `last`, after the clears so far.
+        A loss counted at the edge of a clear stays set, and a read at the edge of a loss gets the old value."""
+        losses = [loss for loss in self.losses if loss >= floor]
+        clears = [clear for clear in self.clears if clear[1] >= floor]
+        surely = any(loss < first and all(loss >= clear_last for _, clear_last, _ in clears) for loss in losses)
+        maybe = any(loss < last and all(loss >= clear_first or cut for clear_first, _, cut in clears)
+                    for loss in losses)
+        if surely:
+            return 1, 0
+        return 0, int(maybe)
 
     # one stretch of stream between FIFO restarts
     def _segment(self, start, limit, cut):
@@ -274,7 +385,7 @@
                     p += 1
                 if found is None:
                     return
-                self.state = PRESYNC
+                self._enter(PRESYNC, found)
                 next_header = found + 4 + pli
                 continue
 
@@ -285,15 +396,16 @@
             # after a failed check the hunt goes on from the byte after the failed header's first byte
             if self.state == PRESYNC:
                 if errors:
-                    self.state = HUNT
+                    self._enter(HUNT, q)
                     position = q + 1
                     continue
-                self.state = SYNC
+                self._enter(SYNC, q)
                 self.history = 0
             else:
                 if errors == 2:
-                    self.state = HUNT
+                    self._enter(HUNT, q)
                     self.counters["SYNC_LOSS"] += 1
+                    self.losses.append(q // WORD_BYTES)
                     position = q + 1
                     continue
                 if errors == 1:
@@ -307,6 +419,11 @@
             self._frame(q, pli)
             next_header = end
 
+    def _enter(self, state, offset):
+        self.state = state
+        word = offset // WORD_BYTES
+        self.changes.append((word, word, "state", state))
+
     def _max_length_for(self, end_word):
         value = None
         for word, config in self.configs:
@@ -358,6 +475,7 @@
         if pti == 0b100:
             self.upi = upi
             self.cmf_seen = 1
+            self.changes.append((end_word, end_word + CMF_WORDS, "cmf", 0x100 | upi))
             self._count(Record(offset, pli, "CMF_FRAMES", end_word=end_word, upi=upi))
             return
         if (pti, pfi, exi, upi) != (0, 0, 0, 1):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,8 +8,9 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from gfe_model import (  # noqa: E402
-    ID_VALUE, MAX_LENGTH_RESET, REGISTERS, WORD_BYTES, Options, Receiver, Scrambler,
-    block_count, check_core_header, clean_headers, core_header, fcs, type_header, words_of,
+    ID_VALUE, LOSS_WINDOW, MAX_LENGTH_RESET, REGISTERS, SYNC_LOST, WORD_BYTES, Options, Receiver,
+    Scrambler, StatusAccess, block_count, check_core_header, clean_headers, core_header, fcs, type_header,
+    words_of,
 )
 
 GENERATED = "// generated by model/gen_cases.py"
@@ -54,6 +55,10 @@
 CORE_NS = 0.8889
 
 CONFIG = REGISTERS["CONFIG"]
+STATUS = REGISTERS["STATUS"]
+
+# two bit errors on a core header, which SYNC does not survive
+LOSS_ERROR = (1 << 25) | (1 << 6)
 
 
 # TRANSMITTER
@@ -193,6 +198,7 @@
         self.resets = []
         self.occupancy = (800, 180)
         self.frame_period = 476
+        self.either_reads = set()   # STATUS reads whose bit 2 a loss of SYNC may race
 
     # events are placed at the word that the next header falls in
     @property
@@ -218,6 +224,26 @@
     def read(self, address, value):
         self.event(READ, address, value)
 
+    def read_status(self, kind=READ, word=None, either=False):
+        """A read of STATUS, whose value and either mask the model fills in."""
+        if either:
+            self.either_reads.add(len(self.events))
+        self.event(kind, STATUS, 0, word=word)
+
+    def status_accesses(self):
+        """The STATUS accesses in word order, each as its index in the events and the model's access.
+        One that the stream does not wait for is cut when a register reset follows within 40 words."""
+        order = sorted(range(len(self.events)), key=lambda i: self.events[i][0])
+        accesses = []
+        for i in order:
+            word, kind, arg, data = self.events[i]
+            if kind not in (READ, READ_NOWAIT, WRITE, WRITE_NOWAIT) or arg & 0xFFF != STATUS:
+                continue
+            waits = kind in (READ, WRITE)
+            cut = not waits and any(k == RESET_REG and word <= w <= word + 40 for w, k, _, _ in self.events)
+            accesses.append((i, StatusAccess(kind in (WRITE, WRITE_NOWAIT), data, waits, cut)))
+        return accesses
+
     def build(self):
         stream = bytes(self.tx.line)
         last_core_clear = 0
@@ -231,6 +257,9 @@
             model_events.append((word, kind, resume))
             if kind == "clear":
                 last_core_clear = resume
+        accesses = self.status_accesses()
+        for i, access in accesses:
+            model_events.append((self.events[i][0], "status", access))
         odu_frames = sum(1 for w in self.flags if last_core_clear <= w < self.word_count - 1)
 
         results = []
@@ -241,9 +270,11 @@
         for other in results[1:]:
             if (other.counters != first.counters or other.status != first.status
                     or [r.offset for r in other.stored] != [r.offset for r in first.stored]
-                    or other.optional != first.optional):
+                    or other.optional != first.optional or other.status_mask != first.status_mask
+                    or other.status_reads != first.status_reads):
                 raise Ambiguous(self.name)
         self.result = first
+        self.fill_status_reads(accesses)
         self.stream = stream
         for begin, end in getattr(self, "hunt_regions", []):
             if clean_headers(stream, begin, end):
@@ -252,6 +283,15 @@
         self.check_occupancy()
         self.check_ordering()
 
+    def fill_status_reads(self, accesses):
+        reads = [i for i, access in accesses if not access.write]
+        for i, (value, mask) in zip(reads, self.result.status_reads):
+            if mask and i not in self.either_reads:
+                raise AssertionError(f"{self.name}: STATUS read at word {self.events[i][0]} has bits "
+                                     f"{mask:#x} that may read either way")
+            word, kind, _, _ = self.events[i]
+            self.events[i] = (word, kind, STATUS | (mask << 16), value)
+
     def check_intent(self):
         """Every frame meant to be stored is stored, unless the case says where it may not be."""
         stored = {r.offset for r in self.result.stored}
@@ -351,6 +391,9 @@
         table["ID"] = (EXACT, ID_VALUE, 0)
         table["CONFIG"] = (EXACT, result.config, 0)
         table["STATUS"] = (EXACT, result.status, 0)
+        if result.status_mask:
+            low = result.status & ~result.status_mask
+            table["STATUS"] = (EITHER, low, low | result.status_mask)
         if result.optional:
             offered = result.counters["RX_FRAMES_OK"] + result.counters["DROP_FULL"] + len(result.optional)
             table["RX_FRAMES_OK"] = (DELIVERED_FRAMES, 0, 0)
@@ -698,9 +741,58 @@
                 tx.flush()
                 tx.idle(rng.randrange(1, 3))
             tx.frame(rng.randrange(64, 100))["free"] = True
+
+    # the losses above latched in STATUS, then a clear and a read raced by a loss at every distance
+    case.idle_words(48)
+    case.read_status()
+    # the bench drives a read's expected value as its write data, so bit 2 was high in the read before
+    case.read_status()
+    case.write(STATUS, SYNC_LOST)
+    case.read_status()
+    for distance, delay in race_steps():
+        loss_ahead(case, distance, delay)
+        case.event(WRITE, STATUS, SYNC_LOST)
+        case.tx.idle(8 * LOSS_WINDOW)
+        case.read_status(either=True)
+    for distance, delay in race_steps():
+        case.event(WRITE, STATUS, SYNC_LOST)
+        loss_ahead(case, distance, delay)
+        case.read_status(either=True)
+        case.tx.idle(8 * LOSS_WINDOW)
+    lose_sync(case)
     return case
 
 
+def race_steps():
+    """Distances from sure-after to sure-before. The access is posted on a clk_reg edge, so a step of
+    one word moves the loss by about a clk_reg period against the access's clk_core part. The short
+    distances are therefore tried again behind ODU gaps of one to three cycles, so that some loss
+    falls on the very edge of the access."""
+    for distance in range(1, LOSS_WINDOW + 3):
+        for delay in range(4) if distance < 10 else (0,):
+            yield distance, delay
+
+
+def lose_sync(case, count=1):
+    """SYNC lost on flush frames from byte 0 of a word, each found again on the two idle headers after
+    it. The flush leaves the scrambler history at zero, as the receiver's is at the new entry."""
+    case.idle_words(0)
+    for _ in range(count):
+        case.tx.flush(error=LOSS_ERROR)
+        case.tx.idle(2)
+
+
+def loss_ahead(case, distance, delay=0):
+    """SYNC lost on an idle header at byte 0 of the word `distance` words before the next event, with
+    `delay` idle ODU cycles before that word. The scrambler history is not flushed, so only idles may
+    follow until the next flush."""
+    assert case.tx.offset % WORD_BYTES == 0
+    if delay:
+        case.gaps[case.word] = delay
+    case.tx.idle(error=LOSS_ERROR)
+    case.tx.idle(8 * distance - 1)
+
+
 def hop(tx, distance):
     """A header whose successor lies `distance` bytes on. A control frame of PLI 1 to 3 is not flushed
     here, so the caller must flush before the next frame with a type header."""
@@ -787,6 +879,22 @@
     for address in (0x003, 0x00F, 0x01F, 0x020, 0x800, 0xFFF):
         case.read(address, 0)
 
+    # a latched loss of SYNC, kept by a write with bit 2 low and by one to another address, cleared by
+    # one with bit 2 high, and set again by two losses in one word straight after a clear
+    lose_sync(case)
+    case.idle_words(LOSS_WINDOW)
+    case.read_status()
+    case.write(STATUS, ~SYNC_LOST)
+    case.read_status()
+    case.write(0x003, SYNC_LOST)
+    case.read_status()
+    case.write(STATUS, SYNC_LOST)
+    case.read_status()
+    case.write(STATUS, SYNC_LOST)
+    lose_sync(case, count=2)
+    case.idle_words(LOSS_WINDOW)
+    case.read_status()
+
     # types other than frame-mapped Ethernet
     for pti in (1, 2, 3, 5, 6, 7):
         tx.frame(rng.randrange(64, 200), pti=pti, intent="DROP_UNKNOWN")
@@ -1075,6 +1183,13 @@
         case.write(CONFIG, 9700)
     reset_traffic(case, 25)
     for n, length in enumerate(lengths):
+        # STATUS bit 2 set ahead of each reset, but clear ahead of the second ODU-side reset
+        if kind == RESET_OTN and n == 1:
+            case.write(STATUS, SYNC_LOST)
+        elif kind != RESET_REG or n == 0:
+            lose_sync(case)
+            case.idle_words(LOSS_WINDOW)
+        case.read_status()
         extra = ()
         if kind == RESET_CORE and n == 1:
             # an access that starts inside the reset, whose acknowledge must wait for its end
@@ -1082,12 +1197,26 @@
         if kind == RESET_REG:
             # the short reset cuts an access before its core part, the long one while its acknowledge is due
             if n == 0:
-                reset_reg_access(case, (READ_NOWAIT, CONFIG, MAX_LENGTH_RESET), length, 2)
+                word = reset_reg_access(case, (READ_NOWAIT, CONFIG, MAX_LENGTH_RESET), length, 2)
             else:
-                reset_reg_access(case, (WRITE_NOWAIT, CONFIG, 9700), length, 18)
+                word = reset_reg_access(case, (WRITE_NOWAIT, CONFIG, 9700), length, 18)
+            case.read_status(READ_NOWAIT, word=word + 6)
+        elif kind == RESET_CORE:
+            word = reset_in_jumbo(case, kind, length, extra)
+            case.read_status(READ_NOWAIT, word=word + 10)
         else:
             reset_in_jumbo(case, kind, length, extra)
+            case.idle_words(LOSS_WINDOW)
+            case.read_status()
         reset_traffic(case, 25)
+    if kind == RESET_REG:
+        # writes to STATUS cut by the reset, with bit 2 low and then high
+        for data in (~SYNC_LOST, SYNC_LOST):
+            word = reset_reg_access(case, (WRITE_NOWAIT, STATUS, data), 20, 18)
+            case.read_status(READ_NOWAIT, word=word + 6, either=data == SYNC_LOST)
+            reset_traffic(case, 25)
+        case.write(STATUS, SYNC_LOST)
+        case.read_status()
     return case
 
 
@@ -1095,8 +1224,10 @@
     reset_traffic(case, 3)
     case.tx.frame(3000)
     case.event(access[0], access[1], access[2])
-    case.event(RESET_REG, length, word=case.word + delay)
+    word = case.word + delay
+    case.event(RESET_REG, length, word=word)
     case.tx.frame(2000)
+    return word
 
 
 RUNS = {
--- a/model/test_gfe_model.py
+++ b/model/test_gfe_model.py
@@ -95,5 +95,108 @@
         self.assertEqual(counters["SYNC_LOSS"], 1)
 
 
+class LatchedLoss(unittest.TestCase):
+    IDLE_WORDS = 400
+
+    def idles_lost_at(self, *words):
+        """Idle headers only, with SYNC lost at byte 0 of each of `words`."""
+        line = bytearray(m.core_header(0) * (8 * self.IDLE_WORDS))
+        for word in words:
+            line[m.WORD_BYTES * word] ^= 0x81
+        return line
+
+    def run_model(self, line, accesses=(), restarts=()):
+        events = [(word, "status", access) for word, access in accesses] + list(restarts)
+        return m.Receiver().run(bytes(line), len(line) // m.WORD_BYTES, events)
+
+    def read_at(self, word):
+        return (word, m.StatusAccess())
+
+    def write_at(self, word, data=m.SYNC_LOST, cut=False):
+        return (word, m.StatusAccess(write=True, data=data, waits=not cut, cut=cut))
+
+    def test_edges(self):
+        alarm = m.SyncLost()
+        self.assertEqual(alarm.edge(counting=True), 0)
+        self.assertEqual(alarm.edge(clear=True, counting=True), 1)
+        self.assertEqual(alarm.edge(), 1)
+        self.assertEqual(alarm.edge(clear=True), 1)
+        self.assertEqual(alarm.edge(), 0)
+        alarm.edge(counting=True)
+        alarm.edge(reset=True, counting=True)
+        self.assertEqual(alarm.edge(), 0)
+
+    def test_loss_word(self):
+        result = self.run_model(self.idles_lost_at(40))
+        self.assertEqual(result.losses, [40])
+        self.assertEqual(result.status, m.SYNC | m.SYNC_LOST)
+        self.assertEqual(result.status_mask, 0)
+
+    def test_two_losses_in_one_word(self):
+        line = self.idles_lost_at(40)
+        line[m.WORD_BYTES * 40 + 12] ^= 0x81
+        result = self.run_model(line)
+        self.assertEqual(result.counters["SYNC_LOSS"], 2)
+        self.assertEqual(result.losses, [40, 40])
+
+    def test_read_around_a_loss(self):
+        window = m.LOSS_WINDOW
+        result = self.run_model(self.idles_lost_at(40), [self.read_at(41), self.read_at(50),
+                                                          self.read_at(40 + window), self.read_at(41 + window)])
+        self.assertEqual(result.status_reads, [(m.SYNC, 0), (0, 0x7), (0, 0x7), (m.SYNC | m.SYNC_LOST, 0)])
+
+    def test_write_with_bit_2_low_keeps_it(self):
+        result = self.run_model(self.idles_lost_at(40), [self.write_at(100, 0xFFFFFFFB), self.read_at(101)])
+        self.assertEqual(result.status_reads, [(m.SYNC | m.SYNC_LOST, 0)])
+        self.assertEqual(result.status, m.SYNC | m.SYNC_LOST)
+
+    def test_clear(self):
+        result = self.run_model(self.idles_lost_at(40, 150), [self.write_at(100), self.read_at(101)])
+        self.assertEqual(result.status_reads, [(m.SYNC, 0)])
+        self.assertEqual(result.status, m.SYNC | m.SYNC_LOST)
+        result = self.run_model(self.idles_lost_at(40), [self.write_at(100)])
+        self.assertEqual(result.status, m.SYNC)
+
+    def test_clear_raced_by_a_loss(self):
+        """Every order of the count's edge and the clear's that the words leave open reads as allowed."""
+        for distance in range(1, m.LOSS_WINDOW + 3):
+            result = self.run_model(self.idles_lost_at(100 - distance), [self.write_at(100)])
+            allowed = {result.status & m.SYNC_LOST, (result.status | result.status_mask) & m.SYNC_LOST}
+            if distance == 1:
+                orders = ["after"]
+            elif distance > m.LOSS_WINDOW:
+                orders = ["before"]
+            else:
+                orders = ["before", "at", "after"]
+            for order in orders:
+                alarm = m.SyncLost()
+                alarm.edge(counting=order == "before")
+                alarm.edge(clear=True, counting=order == "at")
+                alarm.edge(counting=order == "after")
+                self.assertIn(alarm.value << 2, allowed, f"{order} at distance {distance}")
+            self.assertEqual(len(allowed), min(len(orders), 2))
+
+    def test_cut_clear(self):
+        accesses = [self.write_at(100, cut=True), self.read_at(300)]
+        result = self.run_model(self.idles_lost_at(40), accesses)
+        self.assertEqual(result.status_reads, [(m.SYNC, m.SYNC_LOST)])
+        accesses = [self.write_at(100, 0xFFFFFFFB, cut=True), self.read_at(300)]
+        result = self.run_model(self.idles_lost_at(40), accesses)
+        self.assertEqual(result.status_reads, [(m.SYNC | m.SYNC_LOST, 0)])
+
+    def test_resets(self):
+        line = self.idles_lost_at(40)
+        result = self.run_model(line, [self.read_at(150)], [(100, "abort", 120)])
+        self.assertEqual(result.counters["SYNC_LOSS"], 1)
+        self.assertEqual(result.status_reads, [(m.SYNC | m.SYNC_LOST, 0)])
+        self.assertEqual(result.status, m.SYNC | m.SYNC_LOST)
+        result = self.run_model(line, [(100 + m.RESET_WORDS, m.StatusAccess(waits=False))],
+                                [(100, "clear", 300)])
+        self.assertEqual(result.status_reads, [(m.HUNT, 0)])
+        self.assertEqual(result.status, m.SYNC)
+        with self.assertRaises(ValueError):
+            self.run_model(line, [self.read_at(101)], [(100, "clear", 120)])
+
+
 if __name__ == "__main__":
     unittest.main()
