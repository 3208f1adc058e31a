import concurrent.futures
import fcntl
import hashlib
import json
import pathlib
import re
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = "tests/cases/io_budgets/"
DOCUMENT = ROOT / "doc" / "iface" / "pins.rst"
PLANTS = (0, 1, 2, 3)

# clocks of the case design, ns
T_DAC = 20.0
T_SDRAM = 10.0
T_USB = 10.0
READ_PHASE = 7.5                                # CLKOS3 six VCO periods after CLKOS2
USB_PHASE = 4 * T_USB / 6                       # CLKOS four VCO periods after CLKOP
IO_CLOCK_TO_OUT = 0.5                           # nextpnr's IOLOGIC figure


def run(command, timeout=600):
    return subprocess.run(command, cwd=ROOT, shell=True, capture_output=True, text=True, timeout=timeout)


# DOCUMENT TERMS
def document_terms(text):
    """{budget: {symbol: (low, high)}} of the fixed and assumed rows, read apart from the check's own reader."""
    lines = text.splitlines()
    start = lines.index("Timing budgets")
    terms, budget = {}, None
    for index in range(start + 2, len(lines) - 1):
        if re.fullmatch(r"-+", lines[index + 1]) and lines[index]:
            break
        if re.fullmatch(r"~+", lines[index + 1]) and lines[index]:
            budget = terms.setdefault(lines[index], {})
            continue
        match = re.match(r"\S.*?\s{2,}(\w+)\s+(-?[\d.]+)(?: to (-?[\d.]+))?\s+(assumed|design|database)$", lines[index])
        if match and budget is not None:
            low = float(match.group(2))
            budget[match.group(1)] = (low, float(match.group(3)) if match.group(3) else low)
    return terms


TERMS = document_terms(DOCUMENT.read_text())


def with_term(text, budget, symbol, value):
    """The document with one term row of one budget set to another figure, the columns kept."""
    lines = text.splitlines()
    inside = False
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.fullmatch(r"~+", lines[index + 1]):
            inside = line == budget
        match = re.match(r"(\S.*?\s{2,}%s\s+)(-?[\d.]+(?: to -?[\d.]+)?)(\s+)(assumed|design|database)$" % symbol,
                         line)
        if inside and match:
            cell = match.group(2) + match.group(3)
            lines[index] = match.group(1) + value.ljust(len(cell) - 1) + " " + match.group(4)
            return "\n".join(lines) + "\n"
    raise AssertionError("no row %s in %s" % (symbol, budget))


# ROUTED DESIGNS
def place_and_route(folder, plant):
    datdir = run("yosys-config --datdir").stdout.strip()
    netlist = folder / ("plant%d.json" % plant)
    result = run("yosys -q -p 'read_verilog -lib -specify %s/lattice/cells_sim_ecp5.v; read_slang -v "
                 "%s/lattice/cells_bb_ecp5.v --top io_budgets_top -G PLANT=%d %sio_budgets_top.sv; synth_ecp5 "
                 "-top io_budgets_top -nowidelut -json %s'" % (datdir, datdir, plant, CASES, netlist))
    assert result.returncode == 0, result.stderr

    # the read registers are bound beside their pads as in the image's own flow
    stem = folder / ("plant%d" % plant)
    result = run("JTA_PAD_REGISTERS=6 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json %s --lpf "
                 "%sio_budgets_top.lpf --placer static --router router2 --seed 1 --pre-place flow/pad_registers.py "
                 "--report %s.report.json --detailed-timing-report --write %s.routed.json -l %s.log"
                 % (netlist, CASES, stem, stem, stem))
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]

    # the first run extracts the routed delays beside the netlist
    result = run("python3 flow/io_delays.py %s.routed.json --report %s.report.json --lpf %sio_budgets_top.lpf "
                 "--tables-only" % (stem, stem, CASES))
    assert result.returncode == 0, result.stdout + result.stderr
    return stem


@pytest.fixture(scope="module")
def designs():
    # Routed designs are kept under build/ by the content of their inputs, so a rerun skips the tools.
    digest = hashlib.sha256()
    for name in (CASES + "io_budgets_top.sv", CASES + "io_budgets_top.lpf", "flow/pad_registers.py",
                 "flow/io_place.py", "flow/routed_delays.py"):
        digest.update((ROOT / name).read_bytes())
    digest.update(run("yosys -V; nextpnr-ecp5 --version 2>&1").stdout.encode())
    folder = ROOT / "build" / "io_budgets" / digest.hexdigest()[:16]
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if not (folder / "done").exists():
            with concurrent.futures.ThreadPoolExecutor(len(PLANTS)) as pool:
                list(pool.map(lambda plant: place_and_route(folder, plant), PLANTS))
            (folder / "done").write_text("")
    return {plant: folder / ("plant%d" % plant) for plant in PLANTS}


def check(stem, *options, lpf=CASES + "io_budgets_top.lpf"):
    return run("python3 flow/io_delays.py %s.routed.json --report %s.report.json --lpf %s %s"
               % (stem, stem, lpf, " ".join(str(option) for option in options)))


def margins(output):
    """{(budget, margin): (ns, worst pin, routed terms)} from the budget table."""
    found = {}
    lines = output.splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("budget "))
    for line in lines[start + 1:]:
        if re.match(r"\d+ margins, ", line):
            return found
        if line[31:49].strip() != "not computed":
            found[(line[:30].strip(), line[31:49].strip())] = (float(line[50:58]), line[60:76].strip(), line[77:])
    raise AssertionError("no summary line in\n" + output)


def pin_rows(output):
    """{(port, direction): (edge, register)} from the per-pin table."""
    rows = {}
    for line in output.split("\n\n")[0].splitlines()[1:]:
        fields = line.split()
        rows[(fields[0], fields[1])] = (fields[3], fields[-1])
    return rows


# EXPECTED MARGINS
def expected(arcs, terms=TERMS):
    """Every margin of the interface document's formulas on hand-made routed terms."""
    def arc(key):
        return arcs[key]

    result = {}

    # ADC inputs
    adc = terms["ADC inputs"]
    limit = (adc["t_bit"][0] - adc["s_adc"][0] - adc["s_board"][0] - adc["w_iddr"][0] - adc["s_drift"][0]
             - adc["t_tap"][0]) / 2
    clock = arc("adc0_sync\tECLKI")
    data = [arc("%s$tr_io$IOL\tPADDI" % pin) for pin in ("adc0_d[0]", "adc0_d[1]", "adc0_fco")]
    result[("ADC inputs", "offset, data late")] = min(clock[0] - d[1] + limit for d in data)
    result[("ADC inputs", "offset, tap reach")] = min(limit + adc["n_tap"][0] * adc["t_tap"][0] - (clock[1] - d[0])
                                                      for d in data)

    # forwarded outputs
    def forwarded(buffer, pins, forward, period, setup_terms, hold_terms):
        def leaves(key):
            c, r = arc(buffer), arc(key)
            return c[0] + r[0] + IO_CLOCK_TO_OUT, c[1] + r[1] + IO_CLOCK_TO_OUT

        leave = leaves(forward)
        starts = [leaves(pin) for pin in pins]
        setup = period / 2 - setup_terms - max(max(0.0, start[1] - leave[0]) for start in starts)
        hold = period / 2 - hold_terms - max(max(0.0, leave[1] - start[0]) for start in starts)
        return setup, hold

    dac = terms["DAC outputs"]
    setup, hold = forwarded("$gbuf$clk_dac\tCLKI", ["dac_d[0]$tr_io\tIOLDO", "dac_d[1]$tr_io\tIOLDO"],
                            "dac_clk$tr_io\tIOLDO", T_DAC, dac["s_pin"][0] + dac["s_board"][0] + dac["t_su"][0],
                            dac["s_pin"][0] + dac["s_board"][0] + dac["t_h"][0])
    result[("DAC outputs", "setup")], result[("DAC outputs", "hold")] = setup, hold

    commands = terms["SDRAM commands and write data"]
    pins = ["sdram_cke$tr_io\tIOLDO", "sdram_a[0]$tr_io\tIOLDO", "sdram_a[1]$tr_io\tIOLDO"] + \
        ["gen_dq[%d].dq_pad\tIOLDO" % bit for bit in range(6)]
    setup, hold = forwarded("$gbuf$clk_sdram\tCLKI", pins, "sdram_clk$tr_io\tIOLDO", T_SDRAM,
                            commands["s_pin"][0] + commands["t_is"][0], commands["s_pin"][0] + commands["t_ih"][0])
    result[("SDRAM commands and write data", "setup")] = setup
    result[("SDRAM commands and write data", "hold")] = hold

    # SDRAM read data
    read = terms["SDRAM read data"]
    capture = read["n_read"][0] * T_SDRAM + READ_PHASE
    c_rd, c_clk = arc("$gbuf$clk_sdram_rd\tCLKI"), arc("$gbuf$clk_sdram\tCLKI")
    data = [value for key, value in arcs.items() if key.startswith("dq_captured") and key.endswith("\tM")]
    assert len(data) == 6
    result[("SDRAM read data", "setup")] = capture - read["t_first"][0] - read["t_su"][0] - read["s_net"][0] + \
        c_rd[0] - c_clk[1] - max(d[1] for d in data)
    result[("SDRAM read data", "hold")] = read["t_last"][0] - capture - read["t_h"][0] - read["s_net"][0] + \
        c_clk[0] + min(d[0] for d in data) - c_rd[1]

    # USB FIFO bridge
    usb = terms["USB FIFO bridge"]
    r_i, r_f, r_b = arc("usb_pll\tCLKI"), arc("usb_pll\tCLKFB"), arc("$gbuf$clk_usb\tCLKI")
    b, p, e, n = usb["b"][0], usb["p"], usb["e"], usb["n"]
    t_c_min = b + p[0] + r_i[0] - r_f[1] + USB_PHASE + e[0] + r_b[0] + n[0]
    t_c_max = b + p[1] + r_i[1] - r_f[0] + USB_PHASE + e[1] + r_b[1] + n[1]
    r_in = [arc("%s$tr_io$IOL\tPADDI" % pin) for pin in ("usb_data[0]", "usb_data[1]", "usb_txe_n")]
    r_out = [arc("%s$tr_io\tIOLDO" % pin) for pin in ("usb_data[0]", "usb_data[1]", "usb_wr_n")]
    result[("USB FIFO bridge", "input setup")] = t_c_min - (usb["t_co"][1] + b + p[1] + max(r[1] for r in r_in)
                                                            + usb["t_su_in"][0])
    result[("USB FIFO bridge", "input hold")] = T_USB + usb["t_co"][0] + b + p[0] + min(r[0] for r in r_in) - \
        usb["t_h_in"][0] - t_c_max
    result[("USB FIFO bridge", "output setup")] = 2 * T_USB - usb["t_su"][0] - (
        t_c_max + usb["t_co_out"][0] + max(r[1] for r in r_out) + usb["o"][1] + b)
    result[("USB FIFO bridge", "output hold")] = t_c_min + usb["t_co_out"][0] + min(r[0] for r in r_out) + \
        usb["o"][0] + b - T_USB - usb["t_h"][0]
    return result


# HAND-MADE ROUTED TERMS
# Each arc is (min, max) in ns. The skews are chosen so that every margin has a single worst pin.
HAND_MADE = {
    "adc0_sync\tECLKI": (0.30, 0.40),
    "adc0_d[0]$tr_io$IOL\tPADDI": (0.05, 0.05),
    "adc0_d[1]$tr_io$IOL\tPADDI": (0.02, 0.35),
    "adc0_fco$tr_io$IOL\tPADDI": (0.10, 0.12),
    "$gbuf$clk_dac\tCLKI": (0.15, 0.17),
    "dac_d[0]$tr_io\tIOLDO": (0.10, 0.10),
    "dac_d[1]$tr_io\tIOLDO": (0.35, 0.80),
    "dac_clk$tr_io\tIOLDO": (0.20, 0.30),
    "$gbuf$clk_sdram\tCLKI": (0.15, 0.18),
    "sdram_clk$tr_io\tIOLDO": (0.10, 0.10),
    "sdram_cke$tr_io\tIOLDO": (0.02, 0.10),
    "sdram_a[0]$tr_io\tIOLDO": (0.10, 0.45),
    "sdram_a[1]$tr_io\tIOLDO": (0.10, 0.10),
    "$gbuf$clk_sdram_rd\tCLKI": (0.20, 0.26),
    "usb_pll\tCLKI": (0.25, 0.30),
    "usb_pll\tCLKFB": (0.55, 0.70),
    "$gbuf$clk_usb\tCLKI": (0.15, 0.20),
    "usb_data[0]$tr_io$IOL\tPADDI": (0.05, 0.05),
    "usb_data[1]$tr_io$IOL\tPADDI": (0.05, 0.12),
    "usb_txe_n$tr_io$IOL\tPADDI": (0.01, 0.05),
    "usb_data[0]$tr_io\tIOLDO": (0.10, 0.10),
    "usb_data[1]$tr_io\tIOLDO": (0.10, 0.25),
    "usb_wr_n$tr_io\tIOLDO": (0.07, 0.10),
}
READ_DATA = [(0.60, 0.70), (0.55, 0.72), (0.65, 1.20), (0.40, 0.80), (0.62, 0.75), (0.61, 0.74)]
WORST = {
    ("ADC inputs", "offset, data late"): "adc0_d[1]",
    ("ADC inputs", "offset, tap reach"): "adc0_d[1]",
    ("DAC outputs", "setup"): "dac_d[1]",
    ("DAC outputs", "hold"): "dac_d[0]",
    ("SDRAM commands and write data", "setup"): "sdram_a[0]",
    ("SDRAM commands and write data", "hold"): "sdram_cke",
    ("USB FIFO bridge", "input setup"): "usb_data[1]",
    ("USB FIFO bridge", "input hold"): "usb_txe_n",
    ("USB FIFO bridge", "output setup"): "usb_data[1]",
    ("USB FIFO bridge", "output hold"): "usb_wr_n",
}


def hand_made(stem, folder, changes=None):
    """A copy of the extracted delays with the hand-made arcs in place, and the arcs that it holds."""
    arcs = {key: tuple(value) for key, value in json.loads(pathlib.Path(str(stem) + ".routed.json.delays.json")
                                                           .read_text())["arcs"].items()}
    arcs.update(HAND_MADE)
    for bit in range(6):
        arcs["gen_dq[%d].dq_pad\tIOLDO" % bit] = (0.10, 0.10)
    registers = sorted(key for key in arcs if key.startswith("dq_captured") and key.endswith("\tM"))
    assert len(registers) == 6, registers
    arcs.update(zip(registers, READ_DATA))
    arcs.update(changes or {})
    delays = folder / "hand_made.delays.json"
    extracted = json.loads(pathlib.Path(str(stem) + ".routed.json.delays.json").read_text())
    extracted["arcs"] = {key: list(value) for key, value in arcs.items()}
    delays.write_text(json.dumps(extracted))
    return arcs, delays


# COMMAND ON THE CLEAN DESIGN
def test_clean_design_meets_every_budget(designs):
    result = check(designs[0], "--all-interfaces")
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr
    assert "12 margins, 0 below zero, 0 budgets not computed" in result.stdout
    assert "error" not in result.stderr


def test_document_figures_on_the_closing_terms(designs):
    # the case routes the PLLs and clock buffers as the closing run did, so the document's figures hold
    result = check(designs[0])
    assert result.returncode == 0, result.stderr
    found = margins(result.stdout)
    assert "limit 0.780" in found[("ADC inputs", "offset, data late")][2]
    assert found[("DAC outputs", "setup")][0] == pytest.approx(6.8, abs=5e-4)
    assert found[("DAC outputs", "hold")][0] == pytest.approx(7.3, abs=5e-4)
    assert found[("SDRAM commands and write data", "setup")][0] == pytest.approx(2.5, abs=5e-4)
    assert found[("SDRAM commands and write data", "hold")][0] == pytest.approx(3.2, abs=5e-4)

    # read data: 1.8 and 2.168 ns with the routed terms open
    def data(terms):
        match = re.search(r"\bd (\d+\.\d{3})(?:\.\.(\d+\.\d{3}))?", terms)
        return float(match.group(1)), float(match.group(2) or match.group(1))

    setup, _, terms = found[("SDRAM read data", "setup")]
    assert "capture 37.500" in terms and "c_rd 0.150 c_clk 0.150" in terms
    assert setup == pytest.approx(1.8 - data(terms)[1], abs=1e-3)
    hold, _, terms = found[("SDRAM read data", "hold")]
    assert hold == pytest.approx(2.168 + data(terms)[0], abs=1e-3)

    # bridge: the table at k = 4 on the routed terms of the closing run
    terms = found[("USB FIFO bridge", "input setup")][2]
    assert "r_i 0.250 r_f 0.586..0.696 r_b 0.150 phase 6.667" in terms
    for name, figure in (("input setup", 0.15), ("input hold", 0.46), ("output setup", 3.44), ("output hold", 2.43)):
        assert found[("USB FIFO bridge", name)][0] == pytest.approx(figure, abs=0.006), name


def test_margins_follow_the_document_formulas(designs, tmp_path):
    arcs, delays = hand_made(designs[0], tmp_path)
    result = check(designs[0], "--delays", delays)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr
    found = margins(result.stdout)
    wanted = expected(arcs)
    assert sorted(found) == sorted(wanted)
    for key, value in wanted.items():
        assert found[key][0] == pytest.approx(value, abs=6e-4), (key, found[key], value)
        if key in WORST:
            assert found[key][1] == WORST[key], (key, found[key])

    # read data: the pin of the slowest and of the fastest register
    registers = {register: port for (port, direction), (_, register) in pin_rows(result.stdout).items()
                 if direction == "in" and port.startswith("sdram_dq")}
    data = [(value, key.split("\t")[0]) for key, value in arcs.items()
            if key.startswith("dq_captured") and key.endswith("\tM")]
    slowest = max(data, key=lambda item: item[0][1])
    fastest = min(data, key=lambda item: item[0][0])
    assert found[("SDRAM read data", "setup")][1] == registers[slowest[1]]
    assert found[("SDRAM read data", "hold")][1] == registers[fastest[1]]


# JUST ABOVE AND JUST BELOW ZERO
# Each margin is moved to +-10 ps by one document term, or by one routed arc where every term of the table
# moves two margins at once, and the margin's sensitivity to it is known from its formula.
CROSSINGS = {
    ("ADC inputs", "offset, data late"): ("w_iddr", -0.5),
    ("ADC inputs", "offset, tap reach"): ("adc0_sync\tECLKI", -1.0),
    ("DAC outputs", "setup"): ("t_su", -1.0),
    ("DAC outputs", "hold"): ("t_h", -1.0),
    ("SDRAM commands and write data", "setup"): ("t_is", -1.0),
    ("SDRAM commands and write data", "hold"): ("t_ih", -1.0),
    ("SDRAM read data", "setup"): ("t_first", -1.0),
    ("SDRAM read data", "hold"): ("t_last", 1.0),
    ("USB FIFO bridge", "input setup"): ("t_su_in", -1.0),
    ("USB FIFO bridge", "input hold"): ("t_h_in", -1.0),
    ("USB FIFO bridge", "output setup"): ("t_su", -1.0),
    ("USB FIFO bridge", "output hold"): ("t_h", -1.0),
}


@pytest.mark.parametrize("target", (0.01, -0.01), ids=("above", "below"))
@pytest.mark.parametrize("budget, margin", list(CROSSINGS), ids=["%s, %s" % key for key in CROSSINGS])
def test_margin_near_zero(designs, tmp_path, budget, margin, target):
    arcs, delays = hand_made(designs[0], tmp_path)
    start = expected(arcs)[(budget, margin)]
    name, sensitivity = CROSSINGS[(budget, margin)]
    shift = (target - start) / sensitivity
    document = DOCUMENT.read_text()
    if "\t" in name:
        arcs, delays = hand_made(designs[0], tmp_path, {name: tuple(value + shift for value in arcs[name])})
    else:
        low, high = TERMS[budget][name]
        assert low == high
        document = with_term(document, budget, name, "%.4f" % (low + shift))
    copy = tmp_path / "pins.rst"
    copy.write_text(document)

    result = check(designs[0], "--delays", delays, "--terms", copy)
    found = margins(result.stdout)
    assert found[(budget, margin)][0] == pytest.approx(target, abs=1e-3), result.stdout[-2000:]
    others = [key for key, value in found.items() if value[0] < 0 and key != (budget, margin)]
    assert not others, others
    if target > 0:
        assert result.returncode == 0, result.stderr
    else:
        assert result.returncode == 1, result.stderr
        assert "error: %s: %s margin -0.01" % (budget, margin) in result.stderr


# BAD DESIGNS
def test_early_read_clock_fails(designs):
    # CLKOS3 two VCO periods early takes the word at 35.0 ns, before it is valid at 35.4 ns
    result = check(designs[1], "--all-interfaces")
    assert result.returncode == 1, result.stdout[-2000:] + result.stderr
    value, _, terms = margins(result.stdout)[("SDRAM read data", "setup")]
    assert "capture 35.000" in terms and value < -1.0
    assert re.search(r"error: SDRAM read data: setup margin -1\.\d+ ns at sdram_dq", result.stderr)
    assert result.stderr.count("error: ") == 1


def test_falling_edge_dac_register_fails(designs):
    # dac_d[1] launched half a period late meets the DAC clock edge itself, so its hold is gone
    result = check(designs[2], "--all-interfaces")
    assert pin_rows(result.stdout)[("dac_d[1]", "out")][0] == "negedge"
    assert result.returncode == 1, result.stdout[-2000:] + result.stderr
    assert "error: DAC outputs: " in result.stderr


def test_falling_edge_read_register_fails(designs):
    # taken on the falling edge of clk_sdram_rd, the word is sampled at 32.5 ns, before it is valid at 35.4 ns
    result = check(designs[3], "--all-interfaces")
    assert pin_rows(result.stdout)[("sdram_dq[0]", "in")][0] == "negedge"
    assert result.returncode == 1, result.stdout[-2000:] + result.stderr
    assert "error: SDRAM read data: " in result.stderr


def test_pin_named_by_the_lpf_without_a_register_fails(designs, tmp_path):
    lpf = tmp_path / "io_budgets_top.lpf"
    lpf.write_text((ROOT / CASES / "io_budgets_top.lpf").read_text() + 'LOCATE COMP "usb_rd_n" SITE "A21";\n'
                   'IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;\n')
    result = check(designs[0], lpf=lpf)
    assert result.returncode == 1, result.stdout[-2000:] + result.stderr
    assert "error: USB FIFO bridge: not computed, no output register path for usb_rd_n" in result.stderr
    assert "8 margins, 0 below zero, 1 budgets not computed" in result.stdout


# TERM TABLES
def broken_tables(text):
    yield "value with a unit", with_term(text, "ADC inputs", "t_bit", "3.125ns"), "term t_bit, '3.125ns' is not"
    lines = text.splitlines()
    row = next(index for index, line in enumerate(lines) if re.search(r"\st_first\s+35\.4\s", line))
    yield "row missing", "\n".join(lines[:row] + lines[row + 1:]), "SDRAM read data: no term t_first"
    yield "row twice", "\n".join(lines[:row + 1] + lines[row:]), "SDRAM read data: term t_first is given twice"
    marked = lines[:row] + [lines[row].replace("assumed", "routed ")] + lines[row + 1:]
    yield "row marked routed", "\n".join(marked), "SDRAM read data: no term t_first"
    yield "section renamed", text.replace("Timing budgets\n--------------", "Timing budget\n-------------"), \
        "ADC inputs: no term t_bit"


@pytest.mark.parametrize("case", [name for name, _, _ in broken_tables(DOCUMENT.read_text())])
def test_broken_term_table_cannot_run(designs, tmp_path, case):
    text, message = {name: (text, message) for name, text, message in broken_tables(DOCUMENT.read_text())}[case]
    copy = tmp_path / "pins.rst"
    copy.write_text(text)
    result = check(designs[0], "--terms", copy)
    assert result.returncode == 2, result.stdout[-2000:] + result.stderr
    assert message in result.stderr
    assert "margins" not in result.stdout


def test_missing_term_document_cannot_run(designs, tmp_path):
    result = check(designs[0], "--terms", tmp_path / "none.rst")
    assert result.returncode == 2
    assert "No such file" in result.stderr
