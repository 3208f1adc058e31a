from dataclasses import dataclass, field

import numpy as np

# OPCODES
SYNC = 0
REGISTER_WRITE = 1
REGISTER_READ = 2
SDRAM_READ = 3
SPECTRUM_READ = 4

# STATUS
OK = 0
REFUSED = 1
BAD_REQUEST = 2
BUSY = 3
ABORTED = 4
TIMEOUT = 5
BRIDGE_RESET = 6

SYNC_WORD = 0x0053594E
NOTICE_WORD = BRIDGE_RESET << 16
GLOBAL_WORDS = 0x40
SDRAM_READ_LIMIT = 32768
SDRAM_WORDS = 1 << 24
SPECTRUM_SHIFT = 4
REGION_BASES = (0x0040, 0x0080, 0x0100, 0x0140, 0x0180, 0x01C0, 0x0200, 0x0240, 0x0300, 0x0340, 0x0380, 0x0400,
                0x0440)
OFFSET_TABLE = range(0x1000, 0x1400)
MASK_TABLE = range(0x2000, 0x2100)


def header(opcode, tag, low):
    return ((opcode & 0xF) << 28) | ((tag & 0xF) << 24) | (low & 0xFFFFFF)


def register_write(tag, address, data):
    return [header(REGISTER_WRITE, tag, address & 0xFFFF), data & 0xFFFFFFFF]


def register_read(tag, address):
    return [header(REGISTER_READ, tag, address & 0xFFFF)]


def sdram_read(tag, start, count):
    return [header(SDRAM_READ, tag, count - 1), start & 0xFFFFFFFF]


def spectrum_read(tag, source, first_bin, count):
    return [header(SPECTRUM_READ, tag, ((source & 0xF) << 20) | (count & 0xFFFFF)), first_bin & 0xFFFFFFFF]


def sync():
    return [SYNC_WORD, SYNC_WORD]


def response_header(opcode, tag, status, length):
    return ((opcode & 0xF) << 28) | ((tag & 0xF) << 24) | ((status & 0xFF) << 16) | (length & 0xFFFF)


def split_header(word):
    return (word >> 28) & 0xF, (word >> 24) & 0xF, (word >> 16) & 0xFF, word & 0xFFFF


def has_trailer(opcode, status):
    return opcode in (SDRAM_READ, SPECTRUM_READ) and status == OK


def spectrum_field(value):
    # top 32 bits of a signed 36-bit accumulator field, rounded toward minus infinity
    value = int(value) & ((1 << 36) - 1)
    return value >> SPECTRUM_SHIFT


def spectrum_words(cross_re, cross_im, power):
    """Data words of a spectrum read, three per bin, from the accumulator fields."""
    words = []
    for re, im, pw in zip(cross_re, cross_im, power):
        words += [spectrum_field(re), spectrum_field(im), spectrum_field(pw)]
    return np.array(words, dtype=np.int64)


@dataclass
class Response:
    opcode: int
    tag: int
    status: int
    data: list = field(default_factory=list)
    final_status: int = None          # trailer of a streamed read
    valid_words: int = None

    @property
    def words(self):
        head = response_header(self.opcode, self.tag, self.status, len(self.data))
        result = [head] + list(self.data)
        if has_trailer(self.opcode, self.status):
            result.append(response_header(self.opcode, self.tag, self.final_status, self.valid_words))
        return result


def decode_responses(words):
    """Split a stream of response words into Response records.

    A bridge reset notice appears as a Response with status BRIDGE_RESET. A
    stream that ends inside a response raises ValueError.
    """
    responses = []
    position = 0
    words = [int(w) & 0xFFFFFFFF for w in words]
    while position < len(words):
        opcode, tag, status, length = split_header(words[position])
        position += 1
        if position + length > len(words):
            raise ValueError("stream ends inside the data of a response")
        response = Response(opcode, tag, status, words[position:position + length])
        position += length
        if has_trailer(opcode, status):
            if position >= len(words):
                raise ValueError("stream ends before the trailer of a response")
            trailer = split_header(words[position])
            position += 1
            if trailer[:2] != (opcode, tag):
                raise ValueError(f"trailer {words[position - 1]:08x} does not match its header")
            response.final_status = trailer[2]
            response.valid_words = trailer[3]
        responses.append(response)
    return responses


@dataclass
class Domain:
    up: bool = True           # clocked, out of reset and heartbeat seen (clk_proc) or sdram_ready (SDRAM)


class HostProtocol:
    """Bridge behaviour at command level.

    The constructor takes the build options. Registers of clk_proc units are a
    dictionary of word address to value (a missing mapped address reads 0), and
    `mapped` tells whether an address is decoded. The global region is served in
    clk_usb and stays readable while clk_proc is down. `capture_owns` stands for
    a capture that holds or requests the SDRAM, and `no_result` for the sources
    whose accumulator has no result to hold.
    """

    def __init__(self, fft_log2n=12, version=0x00010001):
        self.bins = 1 << (fft_log2n - 2)
        self.version = version
        self.registers = {}
        self.proc = Domain()
        self.sdram = Domain()
        self.capture_owns = False
        self.no_result = set()
        self.scratch = 0
        self.control = 0

    # REGION MAP
    @staticmethod
    def mapped(address):
        if address < GLOBAL_WORDS or address in OFFSET_TABLE or address in MASK_TABLE:
            return True
        return (address & ~0x3F) in REGION_BASES

    def global_read(self, address, status_word=0):
        return {0: 0x4A544131, 1: self.version, 2: status_word, 3: self.control, 4: self.scratch}.get(address, 0)

    def global_write(self, address, data):
        if address == 3:
            self.control = data & 0x1F
        elif address == 4:
            self.scratch = data

    def execute(self, words, spectrum=None, sdram=None, status_word=0):
        """Responses to a list of command words, with the domains as they stand.

        spectrum(source, first_bin, count) returns the data words of a spectrum
        read (see spectrum_words), and sdram(start, count) the words of an SDRAM
        read in address order, wrapping at the end of the device.
        """
        responses = []
        position = 0
        words = [int(w) & 0xFFFFFFFF for w in words]
        while position < len(words):
            word = words[position]
            position += 1
            opcode, tag = (word >> 28) & 0xF, (word >> 24) & 0xF
            if word == SYNC_WORD:
                continue
            if opcode in (REGISTER_WRITE, SDRAM_READ, SPECTRUM_READ):
                argument = words[position]
                position += 1
            if opcode == REGISTER_WRITE:
                responses.append(Response(opcode, tag, self._write(word & 0xFFFF, word >> 16 & 0xFF, argument)))
            elif opcode == REGISTER_READ:
                responses.append(self._read(tag, word & 0xFFFF, word >> 16 & 0xFF, status_word))
            elif opcode == SDRAM_READ:
                responses.append(self._sdram(tag, argument, (word & 0xFFFFFF) + 1, sdram))
            elif opcode == SPECTRUM_READ:
                source, count = (word >> 20) & 0xF, word & 0xFFFFF
                responses.append(self._spectrum(tag, source, argument, count, spectrum))
            else:
                responses.append(Response(opcode, tag, BAD_REQUEST))
        return responses

    def _write(self, address, high, data):
        if high or not self.mapped(address):
            return BAD_REQUEST
        if address < GLOBAL_WORDS:
            self.global_write(address, data)
            return OK
        if not self.proc.up:
            return REFUSED
        self.registers[address] = data
        return OK

    def _read(self, tag, address, high, status_word):
        if high or not self.mapped(address):
            return Response(REGISTER_READ, tag, BAD_REQUEST)
        if address < GLOBAL_WORDS:
            return Response(REGISTER_READ, tag, OK, [self.global_read(address, status_word)])
        if not self.proc.up:
            return Response(REGISTER_READ, tag, REFUSED)
        return Response(REGISTER_READ, tag, OK, [self.registers.get(address, 0)])

    def _sdram(self, tag, start, count, sdram):
        if count > SDRAM_READ_LIMIT or start >= SDRAM_WORDS:
            return Response(SDRAM_READ, tag, BAD_REQUEST)
        if not self.sdram.up:
            return Response(SDRAM_READ, tag, REFUSED)
        if self.capture_owns:
            return Response(SDRAM_READ, tag, BUSY)
        data = [int(w) for w in sdram(start, count)]
        return Response(SDRAM_READ, tag, OK, data, OK, len(data))

    def _spectrum(self, tag, source, first_bin, count, spectrum):
        if source > 3 or count == 0 or first_bin < 1 or first_bin + count - 1 > self.bins:
            return Response(SPECTRUM_READ, tag, BAD_REQUEST)
        if not self.proc.up:
            return Response(SPECTRUM_READ, tag, REFUSED)
        if source in self.no_result:
            return Response(SPECTRUM_READ, tag, BUSY)
        data = [int(w) for w in spectrum(source, first_bin, count)]
        return Response(SPECTRUM_READ, tag, OK, data, OK, len(data))


def aborted(response, delivered, status=ABORTED):
    """The same streamed response cut off after `delivered` words, padded and closed with `status`."""
    data = list(response.data[:delivered]) + [0] * (len(response.data) - delivered)
    return Response(response.opcode, response.tag, response.status, data, status, delivered)
