from jta import host

ANY = -1
DOMAINS = {"proc": 0, "adc0": 1, "adc1": 2, "dac": 3, "sdram": 4, "usb": 5}


class Script:
    """Host and board actions of one top-level case, in the order the testbench runs them."""

    def __init__(self):
        self.lines = []
        self.tag = 0
        self.commands = []            # (words, expected opcode, tag, status) in command order

    def _next_tag(self):
        tag = self.tag
        self.tag = (self.tag + 1) % 16
        return tag

    def _send(self, words, opcode, tag, status, length=ANY, final=ANY):
        for word in words:
            self.lines.append(f"word {word & 0xFFFFFFFF:08x}")
        self.lines.append(f"expect {opcode} {tag} {status} {length} {final}")
        self.commands.append((list(words), opcode, tag, status))

    def comment(self, text):
        self.lines.append(f"# {text}")

    def sync(self):
        for word in host.sync():
            self.lines.append(f"word {word:08x}")

    def write(self, address, data, status=host.OK):
        tag = self._next_tag()
        self._send(host.register_write(tag, address, data), host.REGISTER_WRITE, tag, status, 0)

    def read(self, address, status=host.OK):
        tag = self._next_tag()
        length = 1 if status == host.OK else (0 if status != ANY else ANY)
        self._send(host.register_read(tag, address), host.REGISTER_READ, tag, status, length)

    def spectrum(self, source, first_bin, count, status=host.OK, final=host.OK):
        tag = self._next_tag()
        length = 3 * count if status == host.OK else (0 if status != ANY else ANY)
        self._send(host.spectrum_read(tag, source, first_bin, count), host.SPECTRUM_READ, tag, status, length,
                   final)

    def raw(self, words, opcode, status, length=0):
        """Any command words, for the error cases."""
        tag = (words[0] >> 24) & 0xF
        self._send(words, opcode, tag, status, length)

    def sdram(self, start, count, status=host.BUSY):
        tag = self._next_tag()
        length = ANY if status == ANY else (count if status == host.OK else 0)
        self._send(host.sdram_read(tag, start, count), host.SDRAM_READ, tag, status, length)

    def wait(self, microseconds):
        self.lines.append(f"wait {int(round(microseconds * 1000))}")

    def drain(self, limit_us=100):
        self.lines.append(f"drain {limit_us}")

    def refuse(self, cycles):
        self.lines.append(f"refuse {cycles}")

    def dco(self, adc, running):
        self.lines.append(f"dco {adc} {int(running)}")

    def drift(self, adc, lag_ps, low_ps, high_ps, samples_per_ps):
        self.lines.append(f"drift {adc} {lag_ps} {low_ps} {high_ps} {samples_per_ps}")

    def sample_clock(self, running):
        self.lines.append(f"sample_clock {int(running)}")

    def usb_clock(self, running):
        self.lines.append(f"usb_clock {int(running)}")

    def release(self, domain):
        self.lines.append(f"release {DOMAINS[domain]}")

    def expect_notice(self):
        """A bridge reset notice, which also ends every command still waiting for its response."""
        self.lines.append("notice")

    def text(self):
        return "\n".join(["# written by tests/gen_cases.py"] + self.lines + ["end"]) + "\n"
