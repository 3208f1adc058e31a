import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from jta import host  # noqa: E402

BUILD = ROOT / "build" / os.environ.get("JTA_BUILD", "hostint") / "unit"
FFT_LOG2N = 8
BINS = 1 << (FFT_LOG2N - 2)
SOURCES = [
    ROOT / "rtl/common/jta_pkg.sv",
    ROOT / "rtl/common/reset_sync.sv",
    ROOT / "rtl/common/sync_level.sv",
    ROOT / "rtl/common/async_fifo.sv",
    *sorted((ROOT / "rtl/sdram").glob("*.sv")),
    *sorted((ROOT / "rtl/host").glob("*.sv")),
    *[ROOT / "sim/primitives" / f"{name}.v" for name in ("OFS1P3DX", "OFS1P3BX", "IFS1P3DX", "BB", "ODDRX1F")],
    ROOT / "tests/unit/sdram/sdram_model.sv",
    Path(__file__).with_name("tb_host_bridge.sv"),
]
COUNTER = 0x037F                  # testbench register that counts executed writes
STATUS_UP = 0x1BF                 # PLL locked, DCO and ADC up, heartbeat, clk_proc up, SDRAM ready
STATUS_PLL_LOST = 0x5E            # DCO and ADC up, clk_proc in reset, SDRAM not ready
REGIONS = {0x0040: 0, 0x0080: 1, 0x0100: 2, 0x0140: 3, 0x0180: 4, 0x01C0: 5, 0x0200: 6, 0x0240: 7,
           0x0300: 8, 0x0340: 9, 0x0380: 10, 0x0440: 12}
CAPTURE_CONTROL = 0x0400          # the real capture, armed with [4] and disarmed with [5]
CAPTURE_STATUS = 0x0402


def pattern(address):
    if address in host.OFFSET_TABLE:
        return 0xC1000000 ^ (address & 0x3FF)
    if address in host.MASK_TABLE:
        return 0xC2000000 ^ (address & 0xFF)
    return 0xA5000000 ^ (REGIONS[address & ~0x3F] << 8) ^ (address & 0x3F)


def sdram(start, count):
    """Words that the testbench stores in the SDRAM model after every initialization."""
    addresses = [(start + index) % host.SDRAM_WORDS for index in range(count)]
    return [((address * 0x9E3779B1) & 0xFFFFFFFF) ^ 0x0F0F5A5A for address in addresses]


def field(value):
    return value & ((1 << 36) - 1)


def spectrum(source, first_bin, count):
    bins = range(first_bin, first_bin + count)
    return host.spectrum_words(
        [field(source * 1000000007 + b * 977 - (1 << 34)) for b in bins],
        [field(source * 3 - b * 123457) for b in bins],
        [field(b * b * 1000 + source) for b in bins])


class Session:
    """Script for the testbench, with the expected response of every command."""

    def __init__(self):
        self.lines = []
        self.expected = []              # per bridge session, list of checks
        self.sessions = [self.expected]
        self.tag = 0
        self.model = host.HostProtocol(fft_log2n=FFT_LOG2N)
        self.values = {}                # address -> set of values a read may return
        self.ok_writes = 0
        self.uncertain_writes = 0

    def line(self, text):
        self.lines.append(text)

    def next_tag(self):
        self.tag = (self.tag + 1) % 16
        return self.tag

    def send(self, words):
        for word in words:
            self.line(f"cmd {word:08x}")

    def possible(self, address):
        return self.values.setdefault(address, {pattern(address)})

    # COMMANDS WITH A KNOWN ANSWER
    def write(self, address, data, statuses=(host.OK,)):
        tag = self.next_tag()
        self.send(host.register_write(tag, address, data))
        memory = (address & ~0x3F) in REGIONS or address in host.OFFSET_TABLE or address in host.MASK_TABLE

        def check(response, address=address, data=data, statuses=statuses):
            assert (response.opcode, response.tag) == (host.REGISTER_WRITE, tag)
            assert response.status in statuses, f"write {address:04x}: status {response.status}"
            assert not response.data
            if address < 0x40:
                return
            if response.status == host.OK:
                if memory:
                    self.values[address] = {data}
                self.ok_writes += 1
            elif response.status in (host.ABORTED, host.TIMEOUT):
                if memory:
                    self.possible(address).add(data)
                self.uncertain_writes += 1
        self.expected.append(check)

    def read(self, address, statuses=(host.OK,), value=None, test=None):
        tag = self.next_tag()
        self.send(host.register_read(tag, address))

        def check(response, address=address, statuses=statuses, value=value):
            assert (response.opcode, response.tag) == (host.REGISTER_READ, tag)
            assert response.status in statuses, f"read {address:04x}: status {response.status}"
            if response.status != host.OK:
                assert not response.data
                return
            assert len(response.data) == 1
            if test is not None:
                assert test(response.data[0]), f"read {address:04x}: {response.data[0]:08x}"
            elif value is not None:
                assert response.data[0] == value, f"read {address:04x}: {response.data[0]:08x}"
            elif address >= 0x40 and address != COUNTER:
                assert response.data[0] in self.possible(address), \
                    f"read {address:04x}: {response.data[0]:08x} not in {sorted(map(hex, self.possible(address)))}"
                self.values[address] = {response.data[0]}
        self.expected.append(check)

    def spectrum_read(self, source, first_bin, count, aborted=False, status=host.OK):
        tag = self.next_tag()
        self.send(host.spectrum_read(tag, source, first_bin, count))
        words = [int(w) for w in spectrum(source, first_bin, count)]

        def check(response, aborted=aborted):
            assert (response.opcode, response.tag, response.status) == (host.SPECTRUM_READ, tag, status), \
                f"spectrum status {response.status}"
            if status != host.OK:
                assert not response.data
                return
            assert len(response.data) == 3 * count
            if aborted:
                assert response.final_status in (host.ABORTED, host.OK)
            else:
                assert response.final_status == host.OK, f"spectrum trailer {response.final_status}"
            real = response.valid_words
            assert response.data[:real] == words[:real], "spectrum words differ from the model"
            assert all(w == 0 for w in response.data[real:]), "padding is not zero"
            if response.final_status == host.OK:
                assert real == 3 * count
        self.expected.append(check)

    def sdram_read(self, start, count, statuses=(host.OK,), finals=(host.OK,), least=0):
        tag = self.next_tag()
        self.send(host.sdram_read(tag, start, count))
        words = sdram(start, count)

        def check(response):
            assert (response.opcode, response.tag) == (host.SDRAM_READ, tag)
            assert response.status in statuses, f"SDRAM read status {response.status}"
            if response.status != host.OK:
                assert not response.data
                return
            assert len(response.data) == count
            assert response.final_status in finals, f"SDRAM trailer {response.final_status}"
            real = response.valid_words
            assert least <= real <= count, f"{real} real words"
            assert response.data[:real] == words[:real], "SDRAM words differ from the stored ones"
            assert all(w == 0 for w in response.data[real:]), "padding is not zero"
            if response.final_status == host.OK:
                assert real == count
        self.expected.append(check)

    def model_commands(self, words, status_word=STATUS_UP):
        """Commands whose responses the protocol model predicts exactly."""
        self.send(words)
        responses = self.model.execute(words, spectrum=spectrum, sdram=sdram, status_word=status_word)
        for response in responses:
            self.expected.append(lambda got, want=response: self._same(got, want))
        return responses

    @staticmethod
    def _same(got, want):
        assert got.words == want.words, f"got {[hex(w) for w in got.words][:8]}, want {[hex(w) for w in want.words][:8]}"

    def new_session(self):
        self.expected = []
        self.sessions.append(self.expected)


def build_script(largest_read=True):
    s = Session()

    # START AND SYNC
    s.line("mark start")
    s.line("wait_words 1")
    s.send(host.sync())
    s.line("wait_sdram_ready")

    # ORDINARY TRAFFIC
    s.line("settle")
    s.line("mark basic")
    tag = 0
    words = []

    def tagged(builder, *arguments):
        nonlocal tag
        tag = (tag + 1) % 16
        return builder(tag, *arguments)

    words += tagged(host.register_read, 0) + tagged(host.register_read, 1)
    words += tagged(host.register_write, 4, 0x12345678) + tagged(host.register_read, 4)
    words += tagged(host.register_read, 2)
    targets = [base + (index * 7) % 63 for index, base in enumerate(REGIONS)]
    targets += [0x1000, 0x1005, 0x13FF, 0x2000, 0x2007, 0x20FF]
    for index, address in enumerate(targets):
        s.model.registers[address] = pattern(address)
        s.model.registers[address + 1] = pattern(address + 1) if (address + 1) & 0xFF else 0
        words += tagged(host.register_write, address, 0x1000 * index + 0xBEEF)
        words += tagged(host.register_read, address)
        if address not in (0x13FF, 0x20FF):
            words += tagged(host.register_read, address + 1)
    s.model.registers[0x0400] = 0
    s.model.registers[0x0401] = 0xFFFFFF
    words += tagged(host.register_read, 0x0400) + tagged(host.register_read, 0x0401)
    words += tagged(host.register_read, 0x0500) + tagged(host.register_read, 0x1400)
    words += tagged(host.register_read, 0x2100) + tagged(host.register_write, 0x3000, 1)
    words += [host.header(host.REGISTER_READ, 3, 0x010040)]
    words += [host.header(7, 4, 0)] + [host.header(0, 5, 0x123)]
    words += tagged(host.spectrum_read, 1, 1, 5) + tagged(host.spectrum_read, 3, BINS - 4, 5)
    words += tagged(host.spectrum_read, 0, 1, BINS)
    words += tagged(host.spectrum_read, 0, 0, 1) + tagged(host.spectrum_read, 0, 1, 0)
    words += tagged(host.spectrum_read, 4, 1, 1) + tagged(host.spectrum_read, 2, BINS - 4, 6)
    words += tagged(host.sdram_read, 0, 100) + tagged(host.sdram_read, 0, 40000)
    words += tagged(host.sdram_read, 0xFFFFF8, 16) + tagged(host.sdram_read, 1 << 24, 1)
    words += tagged(host.sdram_read, 77, 1) + tagged(host.sdram_read, 0, 32769)
    s.model_commands(words)
    s.tag = tag
    for address, value in s.model.registers.items():
        s.values[address] = {value}
    s.ok_writes += len(targets)

    # SDRAM READ OF THE LARGEST COUNT
    if largest_read:
        s.line("settle")
        s.line("mark sdram_limit")
        s.line("stalls 0 0")
        s.sdram_read(0, host.SDRAM_READ_LIMIT)
        s.read(1, value=0x00010001)
        s.line("settle")
        s.line("stalls 10 10")

    # SDRAM OWNED BY A CAPTURE
    # Reads are refused while it is armed. An arm that lands inside a read ends
    # it after the words already sent.
    s.line("settle")
    s.line("mark sdram_capture")
    s.write(CAPTURE_CONTROL, 0x10)
    s.line("wait_usb 300")
    s.sdram_read(0, 10, statuses=(host.BUSY,))
    s.read(CAPTURE_STATUS, test=lambda v: v & 0x207 == 0x202)
    s.write(CAPTURE_CONTROL, 0x20)
    s.line("wait_usb 300")
    s.read(CAPTURE_STATUS, test=lambda v: v & 0x2FF == 0x216)
    s.sdram_read(100, 50)
    s.line("wait_usb 1000")
    s.line("after_stream_words 40 capture_arm")
    s.sdram_read(1000, 600, finals=(host.BUSY,), least=40)
    s.sdram_read(0, 4, statuses=(host.BUSY,))
    s.write(CAPTURE_CONTROL, 0x20)
    s.line("wait_usb 300")
    s.sdram_read(3, 8)
    s.line("wait_usb 4000")

    # RST_SDRAM IN MID-READ, READ DURING THE INITIALIZATION
    s.line("settle")
    s.line("mark sdram_reset")
    s.line("after_stream_words 100 sdram_pulse")
    s.sdram_read(0, 600, finals=(host.ABORTED,), least=100)
    s.sdram_read(0, 4, statuses=(host.REFUSED,))
    s.read(2, value=STATUS_UP & ~0x100)
    s.line("wait_trigger")
    s.line("wait_usb 500")
    s.line("wait_sdram_ready")
    s.sdram_read(9, 5)
    s.line("wait_usb 1000")

    # CLK_SDRAM STOPS WITHOUT A RESET
    s.line("settle")
    s.line("mark sdram_stop")
    s.line("after_stream_words 100 sdram_stop")
    s.sdram_read(0, 400, finals=(host.TIMEOUT,), least=100)
    s.read(0, value=0x4A544131)
    s.line("wait_trigger")
    s.line("wait_usb 5000")
    s.line("do sdram_start")
    s.line("wait_usb 300")
    s.sdram_read(20, 6)
    s.line("wait_usb 1000")

    # ACCUMULATOR WITHOUT A RESULT
    # The hold is never acknowledged, so the read ends with status 3 and no data.
    s.line("settle")
    s.line("mark no_result")
    s.line("no_result 1")
    s.spectrum_read(1, 1, 4, status=host.BUSY)
    s.spectrum_read(0, 1, 4)
    s.line("wait_usb 7000")
    s.line("result 1")
    s.spectrum_read(1, 1, 4)
    s.line("wait_usb 2000")

    # SPECTRUM READ BEHIND A FULL RESPONSE BUFFER
    # Its first words reach clk_usb while its header still waits.
    s.line("settle")
    s.line("mark full_buffer")
    s.line("stalls 0 100")
    for index in range(16):
        s.read(0x0100 + index)
    s.spectrum_read(3, 1, 8)
    s.read(1, value=0x00010001)
    s.line("wait_usb 1500")
    s.line("stalls 10 10")
    s.line("wait_usb 3000")

    # R6: ACCESS WHILE THE SAMPLE CLOCK IS LOST
    s.line("settle")
    s.line("mark pll_lost")
    a, b = 0x0105, 0x0243
    s.read(a)
    s.line("wait_usb 300")
    s.line("do pll_lose")
    s.line("wait_usb 300")
    s.read(a, statuses=(host.REFUSED,))
    s.write(b, 0x0B0B0B0B, statuses=(host.REFUSED,))
    s.sdram_read(0, 4, statuses=(host.REFUSED,))
    s.read(2, value=STATUS_PLL_LOST)
    s.line("wait_usb 500")
    s.line("do pll_lock")
    s.line("wait_usb 400")
    s.read(a)
    s.read(b)
    s.write(b, 0x600D0001)
    s.read(b)
    s.line("wait_usb 2000")
    s.line("wait_sdram_ready")

    # CLOCK STOPPED WITHOUT A RESET
    s.line("settle")
    s.line("mark proc_stop")
    s.line("do proc_stop")
    s.line("wait_usb 300")
    s.read(a, statuses=(host.REFUSED,))
    s.sdram_read(30, 3)
    s.line("wait_usb 300")
    s.line("do proc_start")
    s.line("wait_usb 400")
    s.read(a)
    s.read(b)
    s.line("wait_usb 2000")

    # CLOCK STOPS WHILE A REQUEST IS IN ITS SYNCHRONIZER
    # The write must never land, even after the clock returns.
    s.line("settle")
    s.line("mark stop_on_request")
    c = 0x0311
    s.read(c)
    s.line("wait_usb 500")
    s.line("stop_on_request")
    s.write(c, 0xDEAD0001, statuses=(host.ABORTED,))
    s.line("wait_usb 600")
    s.line("do proc_start")
    s.line("wait_usb 400")
    s.read(c, value=pattern(c))
    s.line("wait_usb 2000")

    # RESET WHEN THE ANSWER IS RAISED
    s.line("settle")
    s.line("mark reset_on_answer")
    d = 0x0222
    s.line("reset_on_answer")
    s.write(d, 0x0D0D0D0D, statuses=(host.OK, host.ABORTED))
    s.line("wait_usb 600")
    s.read(d)
    s.line("wait_usb 2000")

    # SPECTRUM AND SDRAM READS CUT BY A LOST PLL
    # The global reads queued behind them must still be answered.
    s.line("settle")
    s.line("mark spectrum_abort")
    s.line("stalls 10 25")
    s.line("after_stream_words 60 pll_lose")
    s.spectrum_read(2, 1, BINS, aborted=True)
    s.read(2)
    s.read(0, value=0x4A544131)
    s.line("wait_trigger")
    s.line("wait_usb 1000")
    s.line("do pll_lock")
    s.line("wait_usb 400")
    s.spectrum_read(2, 1, BINS)
    s.line("wait_sdram_ready")
    s.line("settle")
    s.line("after_stream_words 50 pll_lose")
    s.sdram_read(0, 500, finals=(host.ABORTED,), least=50)
    s.read(0, value=0x4A544131)
    s.line("wait_trigger")
    s.line("wait_usb 1000")
    s.line("do pll_lock")
    s.line("wait_usb 400")
    s.line("wait_sdram_ready")
    s.sdram_read(40, 40)
    s.line("wait_usb 1000")

    # SPECTRUM READ CUT BY RST_PROC ALONE
    s.line("settle")
    s.line("mark spectrum_reset")
    s.line("after_stream_words 30 proc_pulse")
    s.spectrum_read(1, 2, BINS - 1, aborted=True)
    s.read(0, value=0x4A544131)
    s.line("wait_usb 3000")
    s.spectrum_read(1, 2, 3)
    s.line("wait_usb 3000")

    # RST_PROC IN MID-TRAFFIC, ACCESSES AROUND THE RELEASE
    s.line("settle")
    s.line("mark proc_reset_traffic")
    s.line("stalls 30 30")
    addresses = [0x0044, 0x0090, 0x0150, 0x01E1, 0x0255, 0x0301, 0x0345, 0x0386, 0x0450, 0x1021, 0x2013]
    for round_index in range(66):
        address = addresses[round_index % len(addresses)]
        if round_index % 3 == 0:
            s.write(address, 0x70000000 + round_index, statuses=(host.OK, host.REFUSED, host.ABORTED))
        else:
            s.read(address, statuses=(host.OK, host.REFUSED, host.ABORTED))
        if round_index == 10:
            s.line("do proc_pulse")
    s.line("wait_usb 3000")
    for address in addresses:
        s.read(address)
    s.line("wait_usb 2000")

    # access queued in the first clk_proc cycle after the release
    s.line("do proc_reset")
    s.line("wait_usb 20")
    s.line("do proc_release")
    s.line("wait_proc_release")
    s.read(addresses[0], statuses=(host.OK, host.REFUSED))
    s.write(addresses[1], 0x7100000F, statuses=(host.OK, host.REFUSED))
    s.line("wait_usb 400")
    s.read(addresses[0])
    s.read(addresses[1])
    s.line("wait_usb 1000")

    # RST_USB IN MID-TRAFFIC
    # Words queued in the chip when the reset ends are discarded until sync.
    s.line("settle")
    s.line("mark usb_reset")
    e = 0x0207
    s.line("stalls 10 40")
    s.read(e)
    s.write(4, 0x5C5C5C5C)
    s.line("after_stream_words 60 usb_reset")
    s.spectrum_read(0, 1, BINS, aborted=True)
    s.line("wait_reset")
    s.send(host.register_write(9, e, 0x0BAD0BAD) + host.register_write(9, 4, 0x0BAD0BAD))
    s.new_session()
    s.send(host.sync())
    s.read(e)
    s.read(4, value=0)
    s.sdram_read(50, 64)
    s.line("wait_usb 20")
    s.line("do usb_release")
    s.line("wait_release")
    s.line("wait_usb 3000")
    s.read(2, value=STATUS_UP)
    s.spectrum_read(3, 1, BINS)
    s.line("wait_usb 6000")

    # RST_USB IN MID-SDRAM-READ
    s.line("settle")
    s.line("mark usb_reset_sdram")
    s.line("after_stream_words 200 usb_reset")
    s.sdram_read(0, 800, finals=(host.OK,))
    s.line("wait_reset")
    s.new_session()
    s.send(host.sync())
    s.sdram_read(60, 30)
    s.line("wait_usb 20")
    s.line("do usb_release")
    s.line("wait_release")
    s.line("wait_usb 2000")
    s.read(2, value=STATUS_UP)

    # EVERY WRITE RAN AT MOST ONCE
    s.line("settle")
    s.line("mark count")
    tag = s.next_tag()
    s.send(host.register_read(tag, COUNTER))

    def count_check(response):
        assert response.status == host.OK
        low, high = s.ok_writes, s.ok_writes + s.uncertain_writes
        assert low <= response.data[0] <= high, f"{response.data[0]} writes ran, expected {low} to {high}"
    s.expected.append(count_check)
    s.line("wait_usb 500")
    return s


def run_benches(runs, workers):
    """Build the testbench once and run each (name, seed, script) run, several at a time."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} not found")
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "tb_host_bridge.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "tb_host_bridge", *map(str, SOURCES)],
                           capture_output=True, text=True)
    assert build.returncode == 0, build.stdout + build.stderr
    outputs = {}
    pending = list(runs)
    running = []
    while pending or running:
        while pending and len(running) < max(1, workers):
            name, seed, script_lines = pending.pop(0)
            script = BUILD / f"{name}.script"
            script.write_text("\n".join(script_lines) + "\n")
            process = subprocess.Popen(["vvp", "-n", str(binary), f"+script={script}",
                                        f"+out={BUILD / f'{name}.out'}", f"+seed={seed}"],
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            running.append((name, process))
        name, process = running.pop(0)
        text, _ = process.communicate(timeout=600)
        assert process.returncode == 0, text[-3000:]
        assert "ERROR" not in text, f"{name}: " + text[-3000:]
        outputs[name] = (BUILD / f"{name}.out").read_text().splitlines()
    return outputs


def split_sessions(lines):
    """Response words per bridge session; every session begins with a notice word."""
    sessions = []
    for line in lines:
        if line.startswith("W "):
            word = int(line[2:], 16)
            if word == host.NOTICE_WORD:
                sessions.append([])
            else:
                assert sessions, "response before the first notice"
                sessions[-1].append(word)
    return sessions


def decode_prefix(words):
    """Responses of a session cut by a reset; the last one may be incomplete."""
    responses = []
    while words:
        try:
            responses = host.decode_responses(words)
            break
        except ValueError:
            words = words[:-1]
    return responses


def check_session(responses, checks, complete):
    if complete:
        assert len(responses) == len(checks), f"{len(responses)} responses to {len(checks)} commands"
    else:
        assert len(responses) <= len(checks)
    for index, (response, check) in enumerate(zip(responses, checks)):
        try:
            check(response)
        except AssertionError as error:
            raise AssertionError(f"response {index} ({[hex(w) for w in response.words][:4]}): {error}") from None


def test_bridge(workers):
    # the second seed leaves out the largest SDRAM read, which takes a third of the run
    sessions = {f"bridge_{seed}": build_script(largest_read=seed == 1) for seed in (1, 2)}
    runs = [(name, int(name[-1]), session.lines) for name, session in sessions.items()]
    outputs = run_benches(runs, min(workers, 2))
    for name, session in sessions.items():
        check_run(outputs[name], session)


def check_run(lines, session):
    faults = [line for line in lines if line.startswith("X ")]
    assert not faults, "\n".join(faults[:10])
    refused = [int(line.split()[2]) for line in lines if line.startswith("C refused")]
    assert refused and refused[0] > 0, "no word was refused by usb_txe_n, so the resend path went untested"
    sessions = split_sessions(lines)
    assert len(sessions) == len(session.sessions), \
        f"{len(sessions)} bridge sessions, expected {len(session.sessions)}"

    # every session but the last is cut by rst_usb inside its last three commands
    for words, checks in zip(sessions[:-1], session.sessions[:-1]):
        responses = decode_prefix(words)
        assert len(responses) >= len(checks) - 3, "responses lost before rst_usb"
        check_session(responses, checks, complete=False)
    check_session(host.decode_responses(sessions[-1]), session.sessions[-1], complete=True)


def test_protocol_round_trip():
    model = host.HostProtocol(fft_log2n=FFT_LOG2N)
    words = host.sync() + host.register_write(1, 0x0104, 7) + host.register_read(2, 0x0104) \
        + host.spectrum_read(3, 0, 1, 2) + host.sdram_read(4, 0, 8) + [host.header(9, 5, 0)]
    responses = model.execute(words, spectrum=spectrum, sdram=sdram)
    stream = [w for r in responses for w in r.words]
    assert host.decode_responses(stream) == responses
    assert [r.status for r in responses] == [host.OK, host.OK, host.OK, host.OK, host.BAD_REQUEST]
    assert responses[1].data == [7]
    assert responses[3].data == sdram(0, 8)
    cut = host.aborted(responses[2], 4)
    assert cut.words[-1] == host.response_header(host.SPECTRUM_READ, 3, host.ABORTED, 4)

    # capture owning the SDRAM, SDRAM and accumulator not ready
    model.capture_owns = True
    model.no_result.add(1)
    words = host.sdram_read(5, 0, 8) + host.spectrum_read(6, 1, 1, 2) + host.spectrum_read(7, 0, 1, 2)
    assert [r.status for r in model.execute(words, spectrum=spectrum, sdram=sdram)] == \
        [host.BUSY, host.BUSY, host.OK]
    model.sdram.up = False
    assert model.execute(host.sdram_read(8, 0, 8), sdram=sdram)[0].status == host.REFUSED


def test_spectrum_word_is_top_of_field():
    """Bits [35:4] of the field, with the sign of the 36-bit value kept."""
    largest = (1 << 35) - (1 << 34)              # 2^35 - 2^(35-s) for s = 1
    assert host.spectrum_field(largest) == largest >> 4
    assert host.spectrum_field(-largest) == (-largest >> 4) & 0xFFFFFFFF
    assert host.spectrum_field(-1) == 0xFFFFFFFF
    assert host.spectrum_field(15) == 0


# RESPONSE WORDS THROUGH NARROW USB_TXE_N WINDOWS
# The bound runs in clk_usb cycles from the last command word queued to the last response word taken. The
# 20 reads take 263 cycles with usb_txe_n held low, so the commands get 400, and every response word gets
# four periods of the pattern on top. One word per window would use 160 of the 640 cycles of the 1 low and
# 3 high pattern.
WINDOW_READS = [0, 1, 2, 4, 0x0045, 0x0083, 0x0101, 0x014A, 0x0190, 0x01C7, 0x0211, 0x025F, 0x0305, 0x0350,
                0x039E, 0x0462, 0x1003, 0x13F0, 0x2004, 0x20FE]
COMMAND_CYCLES = 400
PERIODS_PER_WORD = 4


def window_reads(s):
    """Queue the reads and return the number of command words and of response words."""
    words = []
    for address in WINDOW_READS:
        if address >= 0x40:
            s.model.registers[address] = pattern(address)
        words += host.register_read(s.next_tag(), address)
    responses = s.model_commands(words)
    return len(words), sum(len(response.words) for response in responses)


def window_script(windows, period):
    s = Session()
    s.line("wait_words 1")
    s.send(host.sync())
    s.line("wait_sdram_ready")
    s.line("settle")
    s.line(windows)

    _, response_words = window_reads(s)
    bound = COMMAND_CYCLES + PERIODS_PER_WORD * period * response_words
    s.line(f"wait_words_within {1 + response_words} {bound}")

    s.line("stalls 10 10")
    s.line("wait_usb 200")
    return s


def run_windows(name, windows, period, seed, script=window_script):
    session = script(windows, period)
    lines = run_benches([(name, seed, session.lines)], 1)[name]
    print(*(line for line in lines if line.startswith(("T ", "C "))), sep="\n")
    sessions = split_sessions(lines)
    assert len(sessions) == 1, f"{len(sessions)} bridge sessions"
    check_session(host.decode_responses(sessions[0]), session.sessions[0], complete=True)


# The chip timing bounds only the high time of usb_txe_n, so a window of one low cycle is legal.
@pytest.mark.parametrize("low, high", [(3, 3), (2, 3), (1, 3)])
def test_txe_short_windows(low, high):
    run_windows(f"windows_{low}_{high}", f"txe_windows {low} {high}", low + high, 3)


# bound on the longest period, 3 low and 6 high cycles
@pytest.mark.parametrize("seed", [3, 4])
def test_txe_random_windows(seed):
    run_windows(f"windows_random_{seed}", "txe_windows_random", 3 + 6, seed)


# References for the bound: usb_txe_n held low, and windows of 4 low cycles.
@pytest.mark.parametrize("low, high", [(0, 0), (4, 3)])
def test_txe_wide_windows(low, high):
    windows = f"txe_windows {low} {high}" if low else "stalls 10 0"
    run_windows(f"windows_{low}_{high}", windows, max(low + high, 1), 3)


# COMMAND WORDS THROUGH NARROW USB_RXF_N WINDOWS
# The bound runs in clk_usb cycles from the first command word queued to the last response word taken, with
# usb_txe_n held low. The 20 reads take about 270 cycles with usb_rxf_n low whenever a word is held, so they get
# 300. Every command word gets four periods of the pattern on top: one to wait for a window, and three to turn the
# bus, write the response and turn back, which the handshake puts at about 11 cycles.
READ_WINDOW_CYCLES = 300
READ_WINDOW_PERIODS = 4


def read_window_script(windows, period):
    s = Session()
    s.line("wait_words 1")
    s.send(host.sync())
    s.line("wait_sdram_ready")
    s.line("stalls 0 0")
    s.line("settle")
    if windows:
        s.line(windows)
    s.line("wait_usb 20")

    s.line("timer_start")
    command_words, response_words = window_reads(s)
    bound = READ_WINDOW_CYCLES + READ_WINDOW_PERIODS * period * command_words
    s.line(f"wait_words_timed {1 + response_words} {bound}")

    s.line("stalls 10 10")
    s.line("wait_usb 200")
    return s


@pytest.mark.parametrize("low, high", [(3, 3), (2, 3), (1, 3)])
def test_rxf_short_windows(low, high):
    run_windows(f"read_windows_{low}_{high}", f"rxf_windows {low} {high}", low + high, 3, read_window_script)


# bound on the longest period, 3 low and 6 high cycles
@pytest.mark.parametrize("seed", [3, 4])
def test_rxf_random_windows(seed):
    run_windows(f"read_windows_random_{seed}", "rxf_windows_random", 3 + 6, seed, read_window_script)


# reference for the bound
def test_rxf_held_low():
    run_windows("read_windows_held", None, 1, 3, read_window_script)
