#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_flush.py  Scan shift flush testbench of a level's netlist
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

WALK = 32
RANDOM = 128
PATTERN = 2 * WALK + RANDOM

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOURS = ("LVT", "RVT", "SLVT")
LIBRARIES = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
             "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib",
             "SIMPLE_{vt}_TT_nldm_211120.lib.gz")


class FlushError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise FlushError(f"cannot read {path}: {error.strerror}")


# =============================================================================
# Netlist
# =============================================================================

class Netlist:
    """Ports of the first module and the masters that it instantiates."""

    def __init__(self, path):
        text = read_text(path)
        header = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;", text, re.S | re.M)
        if not header:
            raise FlushError(f"{path}: no module header, not a netlist")
        self.path = path
        self.name = header.group(1)
        body = text[header.end():]
        end = re.search(r"^\s*endmodule\b", body, re.M)
        if not end:
            raise FlushError(f"{path}: module {self.name} has no endmodule")
        body = body[:end.start()]

        self.ports = []
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*;",
                                 body, re.M):
            direction, _, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            self.ports.append((name, direction, width))
        names = [name for name in re.split(r"[\s,]+", header.group(2)) if name]
        declared = {port[0] for port in self.ports}
        if not names or set(names) != declared:
            raise FlushError(f"{path}: port list and declarations of {self.name} differ")

        self.masters = set(re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", body, re.M))
        self.masters -= {"input", "output", "inout", "wire", "assign", "module"}

    def port(self, name):
        for port in self.ports:
            if port[0] == name:
                return port
        raise FlushError(f"{self.path}: {self.name} has no port {name}")

    def stub(self):
        lines = [f"module {self.name} ("]
        for index, (name, direction, width) in enumerate(self.ports):
            vector = f"[{width - 1}:0] " if width > 1 else ""
            comma = "," if index < len(self.ports) - 1 else ""
            lines.append(f"  {direction} wire {vector}{name}{comma}")
        lines.append(");")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


# =============================================================================
# Chain reports
# =============================================================================

def read_chains(path):
    """[(index, clock, length)] from the stitch report or the chain walk."""
    chains = []
    header = False
    for line in read_text(path).splitlines():
        if not line.strip():
            continue
        if re.match(r"^chain\s+clock\s+(flops|length)\b", line):
            header = True
            continue
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)(\s|$)", line)
        if not header or not match:
            raise FlushError(f"{path}: unreadable line: {line.strip()[:80]}")
        chains.append((int(match.group(1)), match.group(2), int(match.group(3))))
    if not chains:
        raise FlushError(f"{path}: no chain listed")
    indexes = [chain[0] for chain in chains]
    if len(set(indexes)) != len(indexes):
        raise FlushError(f"{path}: a chain is listed twice")
    if any(chain[2] < 1 for chain in chains):
        raise FlushError(f"{path}: a chain has no flops")
    return chains


def pattern_of(index):
    """Walking 1, walking 0, then a pseudo-random word of the chain's own."""
    bits = [0] * WALK + [1] * WALK
    bits[0] = 1
    bits[WALK] = 0
    digest = b""
    counter = 0
    while len(digest) * 8 < RANDOM:
        digest += hashlib.sha256(f"scan chain {index} word {counter}".encode()).digest()
        counter += 1
    for position in range(RANDOM):
        bits.append((digest[position // 8] >> (position % 8)) & 1)
    return bits


# =============================================================================
# Cell models
# =============================================================================

def kit_models(masters, platform, out):
    """Models of the kit cells in use, built from the typical Liberty."""
    wanted = sorted(master for master in masters if KIT_CELL.search(master)
                    and not GATE.match(master) and not PHYSICAL.match(master))
    if not wanted:
        return ""
    files = []
    for vt in FLAVOURS:
        for name in LIBRARIES:
            path = os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + name.format(vt=vt))
            if not os.path.isfile(path):
                raise FlushError(f"no Liberty file {path}")
            files.append(path)
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in files)
    library = os.path.join(out, "liberty_cells.v")
    script += f"write_verilog -noattr {library}\n"
    script_path = os.path.join(out, "liberty_cells.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-s", script_path], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise FlushError(f"Liberty to Verilog failed: {(result.stdout + result.stderr).strip()[-400:]}")

    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", read_text(library), re.S | re.M):
        modules[match.group(1)] = match.group(0)
    missing = [master for master in wanted if master not in modules]
    if missing:
        raise FlushError(f"no Liberty function for {' '.join(missing[:6])}")
    return "\n".join(modules[master] for master in wanted) + "\n"


# The Liberty reader leaves clock gates out, so each is written here. The
# latch is always_latch because it must settle at time zero, when inputs
# tied to constants raise no event.
GATE_MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
"""


# =============================================================================
# Testbench
# =============================================================================

def testbench(level, chains, clocks, resets):
    name, ports = level.name, level.ports
    scan_width = level.port("scan_in")[2]
    if level.port("scan_out")[2] != scan_width:
        raise FlushError("scan_in and scan_out differ in width")
    for index, _, _ in chains:
        if index >= scan_width:
            raise FlushError(f"chain {index} has no port in scan_in[{scan_width - 1}:0]")
    for port in clocks + [reset for reset, _ in resets] + ["scan_en", "scan_mode"]:
        if level.port(port)[1] != "input":
            raise FlushError(f"{port} of {name} is not an input")

    count = len(chains)
    cycles = max(2 * length + PATTERN for _, _, length in chains)
    words = []
    for index, _, _ in chains:
        bits = pattern_of(index)
        words.append(f"{PATTERN}'h{int(''.join(str(bit) for bit in reversed(bits)), 2):0{PATTERN // 4}x}")

    connections = []
    for port, direction, width in ports:
        if port in clocks:
            value = "clock"
        elif port in dict(resets):
            value = "1'b1" if dict(resets)[port] == "low" else "1'b0"
        elif port in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f".{port:<14} ({value})")

    def listing(values):
        return ", ".join(str(value) for value in values)

    return f"""// -----------------------------------------------------------------------------
// scan_flush_tb.sv  Scan shift flush of {name}
// -----------------------------------------------------------------------------

module scan_flush_tb;

  localparam int CHAINS  = {count};
  localparam int PATTERN = {PATTERN};
  localparam int CYCLES  = {cycles};
  localparam int PORT   [CHAINS] = '{{{listing(index for index, _, _ in chains)}}};
  localparam int LENGTH [CHAINS] = '{{{listing(length for _, _, length in chains)}}};
  localparam logic [PATTERN-1:0] WORD [CHAINS] = '{{
    {("," + chr(10) + "    ").join(words)}
  }};

  logic clock = 1'b0;
  logic [{scan_width - 1}:0] scan_in = '0;
  wire  [{scan_width - 1}:0] scan_out;

  int   checked    [CHAINS];
  int   mismatches [CHAINS];
  int   first_bad  [CHAINS];
  int   marker     [CHAINS];
  logic previous   [CHAINS];
  logic expected;
  logic observed;

  {name} dut (
    {("," + chr(10) + "    ").join(connections)}
  );

  // Zeros for one chain length, the pattern, then zeros again
  function automatic logic stream(int chain, int cycle);
    int offset;
    offset = cycle - LENGTH[chain];
    if (offset < 0 || offset >= PATTERN) begin
      return 1'b0;
    end
    return WORD[chain][offset];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      marker[chain]     = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[PORT[chain]] = stream(chain, cycle);
      end
      #4;

      // Every SDFH stage inverts, so an odd chain returns the complement
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          observed = scan_out[PORT[chain]];
          expected = stream(chain, cycle - LENGTH[chain]) ^ LENGTH[chain][0];
          checked[chain]++;
          if (observed !== expected) begin
            if (mismatches[chain] == 0) begin
              first_bad[chain] = cycle;
            end
            mismatches[chain]++;
          end
          if (cycle > LENGTH[chain] && marker[chain] < 0 && observed !== previous[chain]) begin
            marker[chain] = cycle - LENGTH[chain];
          end
          previous[chain] = observed;
        end
      end

      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FLUSH chain %0d length %0d checked %0d mismatches %0d first %0d marker %0d",
               PORT[chain], LENGTH[chain], checked[chain], mismatches[chain], first_bad[chain], marker[chain]);
    end
    $display("FLUSH DONE cycles %0d", CYCLES);
    $finish;
  end

endmodule
"""


# =============================================================================
# Commands
# =============================================================================

def design_fields(path):
    design = json.loads(read_text(path))
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    resets = [(reset["port"], reset["active"]) for reset in [design.get("reset")] + design.get("more_resets", [])
              if reset]
    if not clocks:
        raise FlushError(f"{path}: no clocks")
    return clocks, resets


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for stale in ("files.f", "expected.json", "simulation.log"):
        if os.path.exists(os.path.join(arguments.out, stale)):
            os.remove(os.path.join(arguments.out, stale))

    level = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    clocks, resets = design_fields(arguments.design)

    blocks = []
    for entry in arguments.block or []:
        netlist, _, report = entry.partition(":")
        block = Netlist(netlist)
        if block.name not in level.masters:
            raise FlushError(f"{level.name} has no instance of {block.name}")
        blocks.append((block, report))

    # Partitions by their netlists add their chains on ports 4p+j
    if arguments.with_blocks:
        for block, report in blocks:
            if not report:
                raise FlushError(f"--with-blocks needs the chain report of {block.name}")
            block_chains = read_chains(report)
            if any(index > 3 for index, _, _ in block_chains):
                raise FlushError(f"{report}: a partition has chains 0 to 3 only")
            instances = re.findall(rf"^\s*{block.name}\s+u_part(\d+)\s*\(", read_text(level.path), re.M)
            if not instances:
                raise FlushError(f"{level.name}: no u_partN instance of {block.name}")
            for instance in sorted(int(number) for number in instances):
                for index, clock, length in block_chains:
                    chains.append((4 * instance + index, f"u_part{instance}.{clock}", length))
        chains.sort()
        ports = [index for index, _, _ in chains]
        if len(set(ports)) != len(ports):
            raise FlushError("a partition chain and a top chain share a port")

    masters = set(level.masters)
    for block, _ in blocks:
        masters.discard(block.name)
        if arguments.with_blocks:
            masters |= block.masters

    own = []
    for master in sorted(masters):
        if GATE.match(master):
            own.append(GATE_MODEL.format(name=master))
        elif PHYSICAL.match(master):
            own.append(f"module {master};\nendmodule\n")
    models = []
    for master in sorted(masters):
        if KIT_CELL.search(master):
            continue
        path = os.path.join(arguments.models, master + ".sv")
        if not os.path.isfile(path):
            raise FlushError(f"no model for {master} (looked for {path})")
        models.append(os.path.abspath(path))

    cells = kit_models(masters, arguments.platform, arguments.out)
    with open(os.path.join(arguments.out, "kit_cells.v"), "w") as handle:
        handle.write(cells)
    with open(os.path.join(arguments.out, "own_cells.sv"), "w") as handle:
        handle.write("\n".join(own))
        if not arguments.with_blocks:
            for block, _ in blocks:
                handle.write(block.stub())
    with open(os.path.join(arguments.out, "scan_flush_tb.sv"), "w") as handle:
        handle.write(testbench(level, chains, clocks, resets))

    cycles = max(2 * length + PATTERN for _, _, length in chains)
    files = [os.path.join(arguments.out, "kit_cells.v"), os.path.join(arguments.out, "own_cells.sv")] + models
    if arguments.with_blocks:
        files += [block.path for block, _ in blocks]
    files += [level.path, os.path.join(arguments.out, "scan_flush_tb.sv")]
    expected = {
        "level": level.name,
        "netlist": os.path.abspath(level.path),
        "chains": [{"port": index, "clock": clock, "length": length, "checks": cycles - length}
                   for index, clock, length in chains],
        "blocks": "netlists" if arguments.with_blocks else "black boxes",
    }
    with open(os.path.join(arguments.out, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=1)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    print(f"scan_flush: {level.name}, {len(chains)} chains, {cycles} shift cycles, "
          f"blocks as {expected['blocks']}, files in {arguments.out}")
    return 0


def judge(arguments):
    expected = json.loads(read_text(os.path.join(arguments.out, "expected.json")))
    log = read_text(os.path.join(arguments.out, "simulation.log"))

    results = {}
    for match in re.finditer(r"^FLUSH chain (\d+) length (\d+) checked (\d+) mismatches (\d+) first (-?\d+) marker (-?\d+)\s*$",
                             log, re.M):
        port, length, checked, mismatches, first, marker = (int(value) for value in match.groups())
        results[port] = (length, checked, mismatches, first, marker)
    done = re.search(r"^FLUSH DONE cycles (\d+)\s*$", log, re.M)

    failed = 0
    print(f"{'chain':<6} {'clock':<16} {'length':>7} {'checked':>8} {'wrong':>6}  result")
    for chain in expected["chains"]:
        port, length = chain["port"], chain["length"]
        if port not in results:
            print(f"{port:<6} {chain['clock']:<16} {length:>7} {'-':>8} {'-':>6}  FAIL, no result in the log")
            failed += 1
            continue
        _, checked, mismatches, first, marker = results[port]
        if checked != chain["checks"]:
            verdict = f"FAIL, {checked} of {chain['checks']} cycles checked"
        elif mismatches:
            verdict = f"FAIL from shift {first}, the walking 1 came out after {marker} shifts"
        else:
            verdict = "pass"
        failed += verdict != "pass"
        print(f"{port:<6} {chain['clock']:<16} {length:>7} {checked:>8} {mismatches:>6}  {verdict}")

    problems = []
    extra = sorted(set(results) - {chain["port"] for chain in expected["chains"]})
    if extra:
        problems.append(f"results for chains not in the report: {extra}")
    if not done:
        problems.append("the simulation did not finish (no FLUSH DONE line)")
    if arguments.status != 0:
        problems.append(f"the simulator exited with {arguments.status}")
    for problem in problems:
        print(f"scan_flush: {problem}")

    summary = f"{expected['level']}, {len(expected['chains'])} chains, blocks as {expected['blocks']}"
    if failed or problems:
        print(f"scan_flush: FAIL, {summary}, failed chains: {failed}")
        return 1
    print(f"scan_flush: PASS, {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift flush of a level's netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    first = commands.add_parser("prepare", help="write the testbench, cell models and file list")
    first.add_argument("--netlist", required=True, help="level netlist with stitched chains")
    first.add_argument("--chains", required=True, help="chain report: chain, clock, length")
    first.add_argument("--design", required=True, help="designs/LEVEL.json, for clocks and resets")
    first.add_argument("--block", action="append", help="NETLIST[:CHAIN_REPORT] of a hardened block")
    first.add_argument("--with-blocks", action="store_true", help="simulate the blocks' netlists and chains")
    first.add_argument("--models", default="sim", help="folder of macro models, NAME.sv")
    first.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    first.add_argument("--out", required=True)

    second = commands.add_parser("judge", help="read the simulation log against the chain report")
    second.add_argument("--out", required=True)
    second.add_argument("--status", type=int, required=True, help="exit status of the simulator")

    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else judge(arguments)
    except FlushError as error:
        print(f"scan_flush: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
