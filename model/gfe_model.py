import zlib
from dataclasses import dataclass, field

WORD_BYTES = 32
CORE_MASK = bytes([0xB6, 0xAB, 0x31, 0xE0])
SCRAMBLER_BITS = 43
SCRAMBLER_MASK = (1 << SCRAMBLER_BITS) - 1

HUNT = 0
PRESYNC = 1
SYNC = 2

BUFFER_WORDS = 1024
DESCRIPTORS = 256
MAX_LENGTH_RESET = 9600

ID_VALUE = 0x47464531

REGISTERS = {
    "ID": 0x000,
    "CONFIG": 0x001,
    "STATUS": 0x002,
    "RX_FRAMES_OK": 0x010,
    "RX_BYTES_OK": 0x011,
    "TX_FRAMES": 0x012,
    "DROP_FCS": 0x013,
    "DROP_RUNT": 0x014,
    "DROP_OVERSIZE": 0x015,
    "DROP_THEC": 0x016,
    "DROP_UNKNOWN": 0x017,
    "DROP_FULL": 0x018,
    "DROP_ABORT": 0x019,
    "CMF_FRAMES": 0x01A,
    "IDLE_FRAMES": 0x01B,
    "CHEC_CORRECTED": 0x01C,
    "SYNC_LOSS": 0x01D,
    "ODU_FRAMES": 0x01E,
}

COUNTERS = [name for name, address in REGISTERS.items() if address >= 0x010]

# 64b/66b control block types by tail length
TERMINATE_TYPES = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
START_BLOCK = bytes([0x78, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5])


# CHECKSUMS

def _crc16_table():
    table = []
    for value in range(256):
        crc = value << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
        table.append(crc)
    return table


CRC16_TABLE = _crc16_table()


def crc16(data):
    crc = 0
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC16_TABLE[(crc >> 8) ^ byte]
    return crc


def fcs(data):
    return zlib.crc32(bytes(data)).to_bytes(4, "little")


def fcs_good(frame):
    return len(frame) >= 4 and fcs(frame[:-4]) == bytes(frame[-4:])


def _single_bit_syndromes():
    table = {}
    for bit in range(32):
        word = 1 << (31 - bit)
        pli = word >> 16
        check = word & 0xFFFF
        table[crc16(pli.to_bytes(2, "big")) ^ check] = word
    return table


# syndrome -> error pattern over PLI:cHEC, bit 31 first on the line
SINGLE_BIT = _single_bit_syndromes()


PLI_CHECK = [crc16(value.to_bytes(2, "big")) for value in range(1 << 16)]


def core_header(pli):
    body = pli.to_bytes(2, "big") + crc16(pli.to_bytes(2, "big")).to_bytes(2, "big")
    return bytes(a ^ b for a, b in zip(body, CORE_MASK))


def check_core_header(line):
    """Return (errors, pli) for four header bytes as received: errors is 0, 1 or 2 (uncorrectable)."""
    pli = ((line[0] ^ 0xB6) << 8) | (line[1] ^ 0xAB)
    check = ((line[2] ^ 0x31) << 8) | (line[3] ^ 0xE0)
    syndrome = PLI_CHECK[pli] ^ check
    if syndrome == 0:
        return 0, pli
    error = SINGLE_BIT.get(syndrome)
    if error is None:
        return 2, pli
    return 1, pli ^ (error >> 16)


def type_header(pti, pfi, exi, upi):
    head = bytes([(pti << 5) | (pfi << 4) | exi, upi])
    return head + crc16(head).to_bytes(2, "big")


# PAYLOAD SCRAMBLER

class Scrambler:
    """x^43+1 self-synchronous scrambler of G.7041, one byte at a time, first bit in the MSB."""

    def __init__(self):
        self.history = 0

    def scramble(self, data):
        out = bytearray(len(data))
        history = self.history
        for i, byte in enumerate(data):
            line = byte ^ ((history >> 35) & 0xFF)
            history = ((history << 8) | line) & SCRAMBLER_MASK
            out[i] = line
        self.history = history
        return bytes(out)

    def descramble(self, data):
        out = bytearray(len(data))
        history = self.history
        for i, line in enumerate(data):
            out[i] = line ^ ((history >> 35) & 0xFF)
            history = ((history << 8) | line) & SCRAMBLER_MASK
        self.history = history
        return bytes(out)

    def flush_bytes(self, count):
        """Data bytes that leave the line, and so the history, all zero."""
        out = bytearray(count)
        history = self.history
        for i in range(count):
            out[i] = (history >> 35) & 0xFF
            history = (history << 8) & SCRAMBLER_MASK
        return bytes(out)


# 64B/66B BLOCKS

def frame_blocks(frame):
    """The (sync, eight bytes) blocks of one stored frame."""
    blocks = [(0b10, START_BLOCK)]
    whole = len(frame) // 8
    for i in range(whole):
        blocks.append((0b01, bytes(frame[8 * i:8 * i + 8])))
    tail = bytes(frame[8 * whole:])
    blocks.append((0b10, bytes([TERMINATE_TYPES[len(tail)]]) + tail + bytes(7 - len(tail))))
    return blocks


def block_count(length):
    return length // 8 + 2


def words_of(length):
    return (length + WORD_BYTES - 1) // WORD_BYTES


# RECEIVER

@dataclass
class Options:
    """A reading the interface note leaves open; the cases must not depend on it."""
    control_history: bool = True        # PLI 1 to 3 payload feeds the descrambler history


@dataclass
class Record:
    offset: int            # stream byte of the core header
    pli: int
    verdict: str           # counter name, or "IDLE"
    frame: bytes = b""     # Ethernet frame, for stored frames
    end_word: int = 0
    upi: int = 0


@dataclass
class Result:
    counters: dict
    status: int
    config: int
    records: list = field(default_factory=list)
    stored: list = field(default_factory=list)      # records in order of storage
    optional: set = field(default_factory=set)      # offsets of frames that capacity slack may store


class Receiver:
    """Byte-level model of the block as seen at its ports.

    Events are (word, kind, value) with kinds "config" (max_length from this word on),
    "hold" (shim request held at 0 from this word, so capacity applies), "drain" (buffer
    emptied before this word), "abort" (FIFO cleared by an ODU-side reset at this word,
    stream resumes at value), and "clear" (the same for a core reset).
    """

    def __init__(self, options=None, slack_blocks=64):
        self.options = options or Options()
        self.slack_blocks = slack_blocks

    def run(self, stream, word_count, events=(), odu_frames=None):
        self.counters = {name: 0 for name in COUNTERS}
        self.config = MAX_LENGTH_RESET
        self.upi = 0
        self.cmf_seen = 0
        self.records = []
        self.stored = []
        self.optional = set()
        self.capacity = False
        self.used_words = 0
        self.used_descriptors = 0
        self.slack = None
        self.stream = stream
        self.limit = WORD_BYTES * (word_count - 1)

        configs = sorted((w, v) for w, k, v in events if k == "config")
        phases = sorted((w, k) for w, k, v in events if k in ("hold", "drain"))
        restarts = sorted((w, k, v) for w, k, v in events if k in ("abort", "clear"))

        self.configs = configs
        self.phases = phases
        self.phase_index = 0

        self.config_floor = 0
        segment_start = 0
        for word, kind, resume in restarts:
            self._segment(segment_start * WORD_BYTES, word * WORD_BYTES, cut=True)
            if kind == "clear":
                self.counters = {name: 0 for name in COUNTERS}
                self.upi = 0
                self.cmf_seen = 0
                self.config_floor = word
            segment_start = resume
        self._segment(segment_start * WORD_BYTES, self.limit, cut=False)
        self.config = self._max_length_for(word_count)

        if odu_frames is not None:
            self.counters["ODU_FRAMES"] = odu_frames
        status = self.state | (self.upi << 8) | (self.cmf_seen << 16)
        return Result(dict(self.counters), status, self.config, self.records, self.stored, self.optional)

    # one stretch of stream between FIFO restarts
    def _segment(self, start, limit, cut):
        self.state = HUNT
        self.history = 0
        stream = self.stream
        position = start
        next_header = None
        while True:
            if self.state == HUNT:
                found = None
                p = position
                while p < limit:
                    errors, pli = check_core_header(stream[p:p + 4])
                    if errors == 0:
                        found = p
                        break
                    p += 1
                if found is None:
                    return
                self.state = PRESYNC
                next_header = found + 4 + pli
                continue

            q = next_header
            if q >= limit:
                return
            errors, pli = check_core_header(stream[q:q + 4])
            # after a failed check the hunt goes on from the byte after the failed header's first byte
            if self.state == PRESYNC:
                if errors:
                    self.state = HUNT
                    position = q + 1
                    continue
                self.state = SYNC
                self.history = 0
            else:
                if errors == 2:
                    self.state = HUNT
                    self.counters["SYNC_LOSS"] += 1
                    position = q + 1
                    continue
                if errors == 1:
                    self.counters["CHEC_CORRECTED"] += 1
            # an idle header straddling into the unread word is whole, since the next word's first bytes are seen
            end = q + 4 + pli
            if end > limit and pli > 0:
                if cut:
                    self._count(Record(q, pli, "DROP_ABORT"))
                return
            self._frame(q, pli)
            next_header = end

    def _max_length_for(self, end_word):
        value = None
        for word, config in self.configs:
            if self.config_floor <= word <= end_word:
                value = config
        if value is None:
            return MAX_LENGTH_RESET
        return value & 0x3FFF

    def _capacity_for(self, end_word):
        while self.phase_index < len(self.phases) and self.phases[self.phase_index][0] <= end_word:
            kind = self.phases[self.phase_index][1]
            self.phase_index += 1
            if kind == "hold":
                self.capacity = True
                self.used_words = 0
                self.used_descriptors = 0
                self.slack = {"blocks": 0, "words": 0, "frames": 0, "open": True,
                              "optional_frames": 0, "optional_words": 0}
            else:
                self.capacity = False
        return self.capacity

    def _frame(self, offset, pli):
        stream = self.stream
        end_word = (offset + 4 + pli - 1) // WORD_BYTES
        if pli == 0:
            self.counters["IDLE_FRAMES"] += 1
            self.records.append(Record(offset, 0, "IDLE", end_word=end_word))
            return
        line = stream[offset + 4:offset + 4 + pli]
        if pli < 4:
            if self.options.control_history:
                self._descramble(line)
            self._count(Record(offset, pli, "DROP_UNKNOWN", end_word=end_word))
            return
        payload = self._descramble(line)
        if pli < 8:
            self._count(Record(offset, pli, "DROP_UNKNOWN", end_word=end_word))
            return
        head = payload[:4]
        if crc16(head[:2]) != int.from_bytes(head[2:4], "big"):
            self._count(Record(offset, pli, "DROP_THEC", end_word=end_word))
            return
        pti = head[0] >> 5
        pfi = (head[0] >> 4) & 1
        exi = head[0] & 0xF
        upi = head[1]
        if pti == 0b100:
            self.upi = upi
            self.cmf_seen = 1
            self._count(Record(offset, pli, "CMF_FRAMES", end_word=end_word, upi=upi))
            return
        if (pti, pfi, exi, upi) != (0, 0, 0, 1):
            self._count(Record(offset, pli, "DROP_UNKNOWN", end_word=end_word, upi=upi))
            return
        frame = payload[4:]
        length = len(frame)
        if length < 64:
            self._count(Record(offset, pli, "DROP_RUNT", end_word=end_word))
            return
        if length > self._max_length_for(end_word):
            self._count(Record(offset, pli, "DROP_OVERSIZE", end_word=end_word))
            return
        if not fcs_good(frame):
            self._count(Record(offset, pli, "DROP_FCS", end_word=end_word))
            return
        record = Record(offset, pli, "RX_FRAMES_OK", frame=frame, end_word=end_word)
        if self._capacity_for(end_word):
            verdict = self._space(length)
            if verdict == "full":
                self._count(Record(offset, pli, "DROP_FULL", end_word=end_word))
                return
            if verdict == "optional":
                record.verdict = "OPTIONAL"
                self.optional.add(offset)
                self.records.append(record)
                self.stored.append(record)
                return
        self._count(record)
        self.counters["RX_BYTES_OK"] = (self.counters["RX_BYTES_OK"] + length) & 0xFFFFFFFF
        self.counters["TX_FRAMES"] += 1
        self.stored.append(record)

    def _space(self, length):
        words = words_of(length)
        blocks = block_count(length)
        slack = self.slack
        if self.used_words + words <= BUFFER_WORDS and self.used_descriptors < DESCRIPTORS:
            if slack["optional_frames"]:
                raise ValueError("capacity outcome depends on how far the encoder reads ahead")
            self.used_words += words
            self.used_descriptors += 1
            # frames small enough to be read whole into the skid queue may free their room early
            if slack["open"] and slack["blocks"] + blocks <= self.slack_blocks:
                slack["blocks"] += blocks
                slack["words"] += words
                slack["frames"] += 1
            else:
                slack["open"] = False
            return "stored"
        slack["open"] = False
        # the encoder also holds the descriptors of the frame it reads and of the next one
        frames = slack["optional_frames"] + 1
        words = slack["optional_words"] + words
        if (self.used_descriptors + frames <= DESCRIPTORS + slack["frames"] + 2
                and self.used_words + words <= BUFFER_WORDS + slack["words"]):
            slack["optional_frames"] = frames
            slack["optional_words"] = words
            return "optional"
        return "full"

    def _count(self, record):
        self.counters[record.verdict] += 1
        self.records.append(record)

    def _descramble(self, line):
        scrambler = Scrambler()
        scrambler.history = self.history
        out = scrambler.descramble(line)
        self.history = scrambler.history
        return out


def clean_headers(stream, start, end):
    """Positions in [start, end) where four bytes pass as a core header without correction."""
    found = []
    for p in range(start, end):
        errors, _ = check_core_header(stream[p:p + 4])
        if errors == 0:
            found.append(p)
    return found
