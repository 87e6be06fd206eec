--- a/model/gfe_model.py
+++ b/model/gfe_model.py
@@ -16,6 +16,7 @@
 
 ID_VALUE = 0x47464531
 SYNC_LOST = 1 << 2      # STATUS bit 2
+HOLD = 1 << 7           # TX_CONTROL bit 7
 
 # A header in word L is delineated once word L + 1 is in the FIFO, and what it does reaches the registers
 # about 15 words later at the bench's rate. A STATUS access posted before word A therefore sees every
@@ -31,6 +32,7 @@
     "ID": 0x000,
     "CONFIG": 0x001,
     "STATUS": 0x002,
+    "TX_CONTROL": 0x003,
     "RX_FRAMES_OK": 0x010,
     "RX_BYTES_OK": 0x011,
     "TX_FRAMES": 0x012,
@@ -53,6 +55,7 @@
 # 64b/66b control block types by tail length
 TERMINATE_TYPES = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
 START_BLOCK = bytes([0x78, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5])
+IDLE_BLOCK = (0b10, bytes([0x1E]) + bytes(7))
 
 
 # CHECKSUMS
@@ -211,6 +214,12 @@
 
 
 @dataclass
+class TxAccess:
+    write: bool = False
+    data: int = 0
+
+
+@dataclass
 class Result:
     counters: dict
     status: int
@@ -221,6 +230,10 @@
     status_mask: int = 0                            # STATUS bits that may read either way at the end
     status_reads: list = field(default_factory=list)    # (value, either mask) of each STATUS read
     losses: list = field(default_factory=list)      # word of each header that lost SYNC
+    tx_control: int = 0
+    tx_control_reads: list = field(default_factory=list)    # value of each TX_CONTROL read
+    lost: set = field(default_factory=set)          # offsets of held frames that a core reset removed
+    held: set = field(default_factory=set)          # offsets of frames still held at the end
 
 
 class SyncLost:
@@ -242,14 +255,67 @@
         return old
 
 
+class TxControl:
+    """TX_CONTROL, in which only hold (bit 7) is kept. rst_core_n clears it, and the other resets do not
+    reach it."""
+
+    def __init__(self):
+        self.value = 0
+
+    def write(self, data):
+        self.value = data & HOLD
+
+    def reset(self, kind):
+        if kind == "core":
+            self.value = 0
+
+    @property
+    def hold(self):
+        return bool(self.value)
+
+
+class Encoder:
+    """The blocks of one shim_block word at a time. A frame starts only while hold is 0 and, once started,
+    runs to its terminate block in the requested lanes. Frames leave in the order they were stored."""
+
+    def __init__(self):
+        self.queue = []         # stored frames, oldest first
+        self.blocks = []        # blocks of the frame in flight still to send
+
+    def store(self, frame):
+        self.queue.append(bytes(frame))
+
+    def word(self, request, hold=False):
+        """The blocks of the word that a request of `request` lanes gets, with hold as the encoder
+        reads it in that cycle."""
+        out = []
+        for _ in range(min(request, 4)):
+            if not self.blocks and self.queue and not hold:
+                self.blocks = frame_blocks(self.queue.pop(0))
+            if self.blocks:
+                out.append(self.blocks.pop(0))
+            else:
+                out.append(IDLE_BLOCK)
+        return out
+
+    @property
+    def in_flight(self):
+        return bool(self.blocks)
+
+
 class Receiver:
     """Byte-level model of the block as seen at its ports.
 
     Events are (word, kind, value) with kinds "config" (max_length from this word on),
     "hold" (shim request held at 0 from this word, so capacity applies), "drain" (buffer
     emptied before this word), "abort" (FIFO cleared by an ODU-side reset at this word,
-    stream resumes at value), "clear" (the same for a core reset), and "status" (a
-    StatusAccess posted before this word).
+    stream resumes at value), "clear" (the same for a core reset), "status" (a
+    StatusAccess posted before this word) and "tx_control" (a TxAccess posted before this
+    word, which the stream waits for).
+
+    While TX_CONTROL.hold is 1 frames are stored and none leaves, so capacity applies as it does
+    with the request held at 0. A hold that begins with the request running starts from an empty
+    store, and a release is taken as a drain, so a case must let the store empty after it.
     """
 
     def __init__(self, options=None, slack_blocks=64):
@@ -277,15 +343,26 @@
         configs = sorted((w, v) for w, k, v in events if k == "config")
         phases = sorted((w, k) for w, k, v in events if k in ("hold", "drain"))
         restarts = sorted((w, k, v) for w, k, v in events if k in ("abort", "clear"))
+        tx_accesses = sorted(((w, v) for w, k, v in events if k == "tx_control"), key=lambda a: a[0])
+
+        # hold changes and core resets join the phases in word order, each after those of its word
+        tx_phases = [(w, "tx_write", access.data) for w, access in tx_accesses if access.write]
+        tx_phases += [(w, "tx_reset", 0) for w, k, _ in restarts if k == "clear"]
+        phases = sorted([(w, k, 0) for w, k in phases] + tx_phases, key=lambda p: p[0])
 
         self.configs = configs
         self.phases = phases
         self.phase_index = 0
+        self.tx_control = TxControl()
+        self.shim_held = False
+        self.held = []          # records stored while hold is 1
+        self.lost = set()
 
         self.config_floor = 0
         segment_start = 0
         for word, kind, resume in restarts:
             self._segment(segment_start * WORD_BYTES, word * WORD_BYTES, cut=True)
+            self._advance(word)
             if kind == "clear":
                 self.counters = {name: 0 for name in COUNTERS}
                 self.upi = 0
@@ -297,7 +374,9 @@
                 self.changes.append((word, resume - 1, "state", HUNT))
             segment_start = resume
         self._segment(segment_start * WORD_BYTES, self.limit, cut=False)
+        self._advance(float("inf"))
         self.config = self._max_length_for(word_count)
+        tx_reads = self._read_tx_control(tx_accesses, [w for w, k, _ in restarts if k == "clear"])
 
         if odu_frames is not None:
             self.counters["ODU_FRAMES"] = odu_frames
@@ -314,7 +393,29 @@
         alarm, alarm_mask = self._sync_lost(float("inf"), float("inf"), self._floor(float("inf"), True))
         status = self.state | (alarm << 2) | (self.upi << 8) | (self.cmf_seen << 16)
         return Result(dict(self.counters), status, self.config, self.records, self.stored, self.optional,
-                      alarm_mask << 2, reads, list(self.losses))
+                      alarm_mask << 2, reads, list(self.losses), self.tx_control.value, tx_reads,
+                      set(self.lost), {r.offset for r in self.held})
+
+    # TX_CONTROL AS READ AT THE PORT
+
+    @staticmethod
+    def _read_tx_control(accesses, core_resets):
+        """Each read sees the writes posted before it and the core resets at least RESET_WORDS words
+        before it."""
+        control = TxControl()
+        pending = sorted(core_resets)
+        reads = []
+        for word, access in accesses:
+            while pending and pending[0] + RESET_WORDS <= word:
+                control.reset("core")
+                pending.pop(0)
+            if pending and pending[0] < word:
+                raise ValueError(f"TX_CONTROL access at word {word} too close to the core reset at {pending[0]}")
+            if access.write:
+                control.write(access.data)
+            else:
+                reads.append(control.value)
+        return reads
 
     # STATUS AS READ AT THE PORT
 
@@ -434,18 +535,44 @@
         return value & 0x3FFF
 
     def _capacity_for(self, end_word):
-        while self.phase_index < len(self.phases) and self.phases[self.phase_index][0] <= end_word:
-            kind = self.phases[self.phase_index][1]
+        self._advance(end_word)
+        return self.capacity
+
+    def _advance(self, word):
+        """Phases up to and including `word`."""
+        while self.phase_index < len(self.phases) and self.phases[self.phase_index][0] <= word:
+            _, kind, data = self.phases[self.phase_index]
             self.phase_index += 1
+            was_held = self.tx_control.hold
             if kind == "hold":
-                self.capacity = True
-                self.used_words = 0
-                self.used_descriptors = 0
-                self.slack = {"blocks": 0, "words": 0, "frames": 0, "open": True,
-                              "optional_frames": 0, "optional_words": 0}
+                self.shim_held = True
+                self._empty_store()
+            elif kind == "drain":
+                self.shim_held = False
+            elif kind == "tx_write":
+                self.tx_control.write(data)
+                if self.tx_control.hold and not was_held and not self.capacity:
+                    self._empty_store()
             else:
-                self.capacity = False
-        return self.capacity
+                self.tx_control.reset("core")
+            if was_held and not self.tx_control.hold:
+                self._release(kind == "tx_reset")
+            self.capacity = self.shim_held or self.tx_control.hold
+
+    def _empty_store(self):
+        self.used_words = 0
+        self.used_descriptors = 0
+        self.slack = {"blocks": 0, "words": 0, "frames": 0, "open": True,
+                      "optional_frames": 0, "optional_words": 0}
+
+    def _release(self, reset):
+        """Frames held until a release leave then, and those held until a core reset never leave."""
+        for record in self.held:
+            if reset:
+                self.lost.add(record.offset)
+            elif record.verdict == "RX_FRAMES_OK":
+                self.counters["TX_FRAMES"] += 1
+        self.held = []
 
     def _frame(self, offset, pli):
         stream = self.stream
@@ -503,11 +630,16 @@
                 self.optional.add(offset)
                 self.records.append(record)
                 self.stored.append(record)
+                if self.tx_control.hold:
+                    self.held.append(record)
                 return
         self._count(record)
         self.counters["RX_BYTES_OK"] = (self.counters["RX_BYTES_OK"] + length) & 0xFFFFFFFF
-        self.counters["TX_FRAMES"] += 1
         self.stored.append(record)
+        if self.tx_control.hold:
+            self.held.append(record)
+        else:
+            self.counters["TX_FRAMES"] += 1
 
     def _space(self, length):
         words = words_of(length)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,9 +8,9 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from gfe_model import (  # noqa: E402
-    ID_VALUE, LOSS_WINDOW, MAX_LENGTH_RESET, REGISTERS, SYNC_LOST, WORD_BYTES, Options, Receiver,
-    Scrambler, StatusAccess, block_count, check_core_header, clean_headers, core_header, fcs, type_header,
-    words_of,
+    HOLD, ID_VALUE, LOSS_WINDOW, MAX_LENGTH_RESET, REGISTERS, SYNC_LOST, WORD_BYTES, Options, Receiver,
+    Scrambler, StatusAccess, TxAccess, block_count, check_core_header, clean_headers, core_header, fcs,
+    type_header, words_of,
 )
 
 GENERATED = "// generated by model/gen_cases.py"
@@ -29,6 +29,7 @@
 DRAIN = 11
 READ_NOWAIT = 13
 WRITE_NOWAIT = 14
+HOLD_IN_FRAME = 15      # a write posted once a frame is being sent, which the hold must meet in flight
 
 # SHIM REQUEST MODES
 SHIM_ZERO = 0
@@ -56,6 +57,7 @@
 
 CONFIG = REGISTERS["CONFIG"]
 STATUS = REGISTERS["STATUS"]
+TX_CONTROL = REGISTERS["TX_CONTROL"]
 
 # two bit errors on a core header, which SYNC does not survive
 LOSS_ERROR = (1 << 25) | (1 << 6)
@@ -230,6 +232,37 @@
             self.either_reads.add(len(self.events))
         self.event(kind, STATUS, 0, word=word)
 
+    def read_tx_control(self, kind=READ, word=None):
+        """A read of TX_CONTROL, whose value the model fills in."""
+        self.event(kind, TX_CONTROL, 0, word=word)
+
+    def tx_control_accesses(self):
+        """The TX_CONTROL accesses in word order, each as its index in the events and the model's access."""
+        order = sorted(range(len(self.events)), key=lambda i: self.events[i][0])
+        accesses = []
+        for i in order:
+            word, kind, arg, data = self.events[i]
+            if kind in (READ, READ_NOWAIT, WRITE, WRITE_NOWAIT, HOLD_IN_FRAME) and arg & 0xFFF == TX_CONTROL:
+                accesses.append((i, TxAccess(kind in (WRITE, WRITE_NOWAIT, HOLD_IN_FRAME), data)))
+        return accesses
+
+    def shim_modes(self):
+        """(word, mode) of each change of the shim's pace, in which a hold counts as no request."""
+        modes = []
+        mode = SHIM_ZERO
+        hold = False
+        for word, kind, arg, data in sorted(self.events, key=lambda e: e[0]):
+            if kind == SHIM:
+                mode = arg
+            elif kind in (WRITE, WRITE_NOWAIT, HOLD_IN_FRAME) and arg & 0xFFF == TX_CONTROL:
+                hold = bool(data & HOLD)
+            elif kind == RESET_CORE:
+                hold = False
+            else:
+                continue
+            modes.append((word, SHIM_ZERO if hold else mode))
+        return modes
+
     def status_accesses(self):
         """The STATUS accesses in word order, each as its index in the events and the model's access.
         One that the stream does not wait for is cut when a register reset follows within 40 words."""
@@ -260,6 +293,9 @@
         accesses = self.status_accesses()
         for i, access in accesses:
             model_events.append((self.events[i][0], "status", access))
+        tx_accesses = self.tx_control_accesses()
+        for i, access in tx_accesses:
+            model_events.append((self.events[i][0], "tx_control", access))
         odu_frames = sum(1 for w in self.flags if last_core_clear <= w < self.word_count - 1)
 
         results = []
@@ -271,10 +307,15 @@
             if (other.counters != first.counters or other.status != first.status
                     or [r.offset for r in other.stored] != [r.offset for r in first.stored]
                     or other.optional != first.optional or other.status_mask != first.status_mask
-                    or other.status_reads != first.status_reads):
+                    or other.status_reads != first.status_reads or other.lost != first.lost
+                    or other.held != first.held):
                 raise Ambiguous(self.name)
         self.result = first
         self.fill_status_reads(accesses)
+        reads = [i for i, access in tx_accesses if not access.write]
+        for i, value in zip(reads, first.tx_control_reads):
+            word, kind, arg, _ = self.events[i]
+            self.events[i] = (word, kind, arg, value)
         self.stream = stream
         for begin, end in getattr(self, "hunt_regions", []):
             if clean_headers(stream, begin, end):
@@ -323,7 +364,7 @@
     def check_occupancy(self):
         """Fluid estimate of the buffer, so that no case loses frames through the shim's pace."""
         times = self.word_times()
-        modes = sorted((w, arg) for w, kind, arg, _ in self.events if kind == SHIM)
+        modes = self.shim_modes()
         drains = sorted(w for w, kind, _, _ in self.events if kind == DRAIN)
         queue = []
         now = 0.0
@@ -365,8 +406,8 @@
         """Frames end well before a register write or a drain, so the pipeline is empty then."""
         ends = sorted(r.end_word for r in self.result.records if r.pli > 0)
         for word, kind, arg, _ in self.events:
-            if kind in (WRITE, DRAIN) or kind == CHECK_DELIVERED:
-                margin = 40 if kind == WRITE else 3
+            if kind in (WRITE, HOLD_IN_FRAME, DRAIN) or kind == CHECK_DELIVERED:
+                margin = 40 if kind in (WRITE, HOLD_IN_FRAME) else 3
                 close = [e for e in ends if word - margin <= e < word]
                 if close:
                     raise AssertionError(f"{self.name}: frame ends at word {close[0]} too close to event at {word}")
@@ -375,10 +416,10 @@
 
     def frame_list(self):
         frames = []
-        optional = self.result.optional
+        unsent = self.result.optional | self.result.lost | self.result.held
         for record in self.result.stored:
             first = record.offset // WORD_BYTES
-            must = record.offset not in optional and not self.may_lose(record)
+            must = record.offset not in unsent and not self.may_lose(record)
             frames.append((FRAME_MUST if must else 0, record.frame, first, record.end_word))
         return frames
 
@@ -391,6 +432,7 @@
         table["ID"] = (EXACT, ID_VALUE, 0)
         table["CONFIG"] = (EXACT, result.config, 0)
         table["STATUS"] = (EXACT, result.status, 0)
+        table["TX_CONTROL"] = (EXACT, result.tx_control, 0)
         if result.status_mask:
             low = result.status & ~result.status_mask
             table["STATUS"] = (EITHER, low, low | result.status_mask)
@@ -895,6 +937,23 @@
     case.idle_words(LOSS_WINDOW)
     case.read_status()
 
+    # TX_CONTROL keeps hold alone, a write to STATUS leaves it, and frames that arrive while it is set
+    # leave in order after it is cleared
+    case.read_tx_control()
+    case.write(TX_CONTROL, HOLD)
+    case.read_tx_control()
+    case.write(TX_CONTROL, 0xFFFFFFFF)
+    case.read_tx_control()
+    case.write(TX_CONTROL, ~HOLD)
+    case.read_tx_control()
+    case.write(TX_CONTROL, HOLD)
+    for _ in range(4):
+        tx.frame(rng.randrange(64, 400))
+    case.write(STATUS, ~SYNC_LOST)
+    case.read_tx_control()
+    case.write(TX_CONTROL, 0)
+    case.read_tx_control()
+
     # types other than frame-mapped Ethernet
     for pti in (1, 2, 3, 5, 6, 7):
         tx.frame(rng.randrange(64, 200), pti=pti, intent="DROP_UNKNOWN")
@@ -1121,6 +1180,40 @@
     tx.frame(9600)
     tx.frame(9599)
     case.idle_words(40)
+
+    # holds written while short frames of a backlog leave back to back, so that some start is due at
+    # the edge at which a hold is written
+    for attempt in range(8):
+        case.event(SHIM, SHIM_ZERO)
+        for _ in range(24):
+            tx.frame(rng.randrange(64, 128))
+        case.idle_words(40)
+        case.event(SHIM, SHIM_FOUR)
+        case.event(PAUSE, attempt)
+        case.event(WRITE, TX_CONTROL, HOLD)
+        case.idle_words(2)
+        case.write(TX_CONTROL, 0)
+
+    # a hold that meets a jumbo frame in flight and lasts until the store is full, with requests of
+    # every size, then a release after which the store empties in order
+    case.idle_words(200)
+    tx.frame(9600)
+    case.idle_words(48)
+    case.event(HOLD_IN_FRAME, TX_CONTROL, HOLD)
+    case.idle_words(2)
+    case.event(SHIM, SHIM_RANDOM)
+    for _ in range(3):
+        tx.frame(9600)
+    for _ in range(62):
+        tx.frame(64)
+    tx.frame(64, intent="DROP_FULL")
+    tx.frame(1518, intent="DROP_FULL")
+    case.read_tx_control()
+    case.write(TX_CONTROL, 0)
+    case.event(DRAIN, 0)
+    case.event(PAUSE, 400)
+    case.idle_words(1)
+
     case.event(SHIM, SHIM_RANDOM)
     for _ in range(2):
         for _ in range(30):
@@ -1190,6 +1283,12 @@
             lose_sync(case)
             case.idle_words(LOSS_WINDOW)
         case.read_status()
+        if n == 1:
+            # the second reset comes while hold is set and frames wait under it
+            case.write(TX_CONTROL, HOLD)
+            case.read_tx_control()
+            if kind != RESET_REG:
+                reset_traffic(case, 3)
         extra = ()
         if kind == RESET_CORE and n == 1:
             # an access that starts inside the reset, whose acknowledge must wait for its end
@@ -1208,6 +1307,11 @@
             reset_in_jumbo(case, kind, length, extra)
             case.idle_words(LOSS_WINDOW)
             case.read_status()
+        if n == 1:
+            # only the core reset clears hold, and the frames after it leave without a write
+            case.read_tx_control()
+            if kind != RESET_CORE:
+                case.write(TX_CONTROL, 0)
         reset_traffic(case, 25)
     if kind == RESET_REG:
         # writes to STATUS cut by the reset, with bit 2 low and then high
--- a/model/test_gfe_model.py
+++ b/model/test_gfe_model.py
@@ -198,5 +198,113 @@
             self.run_model(line, [self.read_at(101)], [(100, "clear", 120)])
 
 
+class TransmitHold(unittest.TestCase):
+    def frames(self, *lengths):
+        rng = random.Random(5)
+        return [ethernet(n, rng) for n in lengths]
+
+    def run_model(self, frames, events=(), tail=24):
+        line = stream_of([("idle", 3)] + [("frame", f) for f in frames]) + m.core_header(0) * (8 * tail)
+        words = len(line) // m.WORD_BYTES
+        return m.Receiver().run(bytes(line[:words * m.WORD_BYTES]), words, events), words
+
+    def write_at(self, word, data):
+        return (word, "tx_control", m.TxAccess(write=True, data=data))
+
+    def read_at(self, word):
+        return (word, "tx_control", m.TxAccess())
+
+    def test_register(self):
+        control = m.TxControl()
+        control.write(0xFFFFFFFF)
+        self.assertEqual(control.value, m.HOLD)
+        control.write(0xFFFFFFFF & ~m.HOLD)
+        self.assertEqual(control.value, 0)
+        control.write(m.HOLD)
+        for kind in ("otn", "reg"):
+            control.reset(kind)
+            self.assertEqual(control.value, m.HOLD)
+        control.reset("core")
+        self.assertEqual(control.value, 0)
+
+    def test_frame_in_flight_finishes(self):
+        encoder = m.Encoder()
+        first, second = self.frames(100, 64)
+        encoder.store(first)
+        encoder.store(second)
+        sent = encoder.word(4)
+        self.assertEqual(sent[0], (0b10, m.START_BLOCK))
+        for _ in range(10):
+            sent += encoder.word(0, hold=True)
+            sent += encoder.word(3, hold=True)
+        self.assertEqual(sent[:len(m.frame_blocks(first))], m.frame_blocks(first))
+        self.assertEqual(set(sent[len(m.frame_blocks(first)):]), {m.IDLE_BLOCK})
+        self.assertFalse(encoder.in_flight)
+        self.assertEqual(len(encoder.queue), 1)
+
+    def test_release_keeps_order(self):
+        encoder = m.Encoder()
+        frames = self.frames(64, 65, 71, 72)
+        for frame in frames:
+            encoder.store(frame)
+        self.assertEqual(encoder.word(4, hold=True), [m.IDLE_BLOCK] * 4)
+        sent = []
+        while encoder.queue or encoder.in_flight:
+            sent += encoder.word(4)
+        # the oldest starts in the first lane after the release, and each start follows a terminate
+        expected = [block for frame in frames for block in m.frame_blocks(frame)]
+        self.assertEqual(sent[:len(expected)], expected)
+        self.assertEqual(set(sent[len(expected):]), {m.IDLE_BLOCK})
+
+    def test_fill_while_held(self):
+        lengths = [9600] * 3 + [64] * 62 + [64]
+        frames = self.frames(*lengths)
+        result, words = self.run_model(frames, [self.write_at(0, m.HOLD)])
+        counters = result.counters
+        self.assertEqual((counters["RX_FRAMES_OK"], counters["DROP_FULL"], counters["TX_FRAMES"]), (65, 1, 0))
+        self.assertEqual([r.frame for r in result.stored], frames[:65])
+        self.assertEqual(len(result.held), 65)
+        self.assertEqual(result.tx_control, m.HOLD)
+
+        result, _ = self.run_model(frames, [self.write_at(0, m.HOLD), self.write_at(words - 2, 0)])
+        counters = result.counters
+        self.assertEqual((counters["RX_FRAMES_OK"], counters["DROP_FULL"], counters["TX_FRAMES"]), (65, 1, 65))
+        self.assertEqual(result.held, set())
+        self.assertEqual(result.tx_control, 0)
+
+        # without the hold the request decides, so the same frames all pass
+        result, _ = self.run_model(frames)
+        self.assertEqual(result.counters["DROP_FULL"], 0)
+
+    def test_read_back(self):
+        events = [self.read_at(1), self.write_at(2, 0xFFFFFFFF), self.read_at(2),
+                  self.write_at(3, ~m.HOLD), self.read_at(4), self.write_at(5, m.HOLD), self.read_at(6),
+                  (10, "abort", 20), self.read_at(30), (40, "clear", 60), self.read_at(40 + m.RESET_WORDS)]
+        result, _ = self.run_model([], events, tail=100)
+        self.assertEqual(result.tx_control_reads, [0, m.HOLD, 0, m.HOLD, m.HOLD, 0])
+        self.assertEqual(result.tx_control, 0)
+        with self.assertRaises(ValueError):
+            self.run_model([], [(40, "clear", 60), self.read_at(41)], tail=100)
+
+    def test_resets_while_held(self):
+        frames = self.frames(500, 600, 700)
+        line_words = (3 * 4 + sum(len(f) + 8 for f in frames)) // m.WORD_BYTES + 1
+        restart = line_words + 10
+        hold = [self.write_at(0, m.HOLD)]
+
+        # a core reset clears the hold and removes what it held
+        result, _ = self.run_model(frames[:2], hold + [(restart, "clear", restart + 20)], tail=200)
+        self.assertEqual(result.lost, {r.offset for r in result.stored})
+        self.assertEqual(result.tx_control, 0)
+        self.assertEqual(result.held, set())
+
+        # an ODU-side reset keeps both
+        result, _ = self.run_model(frames, hold + [(restart, "abort", restart + 20)], tail=200)
+        self.assertEqual(result.lost, set())
+        self.assertEqual(len(result.held), 3)
+        self.assertEqual(result.tx_control, m.HOLD)
+        self.assertEqual(result.counters["TX_FRAMES"], 0)
+
+
 if __name__ == "__main__":
     unittest.main()
