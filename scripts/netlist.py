"""Gate-level netlists of sce and sce_tile, read through Yosys into a flat cell list."""

import json
import os
import re
import subprocess

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STORAGE = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
MACROS = ("fakeram_256x64", "fakeram_256x128")
TILE = "sce_tile"
TILE_COUNT = 8


class NetlistError(Exception):
    pass


def kit_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set")
    kit = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "OA", "SIMPLE"):
            files.append(f"{kit}/asap7sc7p5t_{group}_{vt}_TT_nldm_211120.lib.gz")
        files.append(f"{kit}/asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz")
        files.append(f"{kit}/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    files += [f"{kit}/{macro}.lib" for macro in MACROS]
    return files


class Netlist:
    """One level, flattened, with the tile kept as a black box at the top."""

    def __init__(self, path, top, work_dir, tile_netlist=None):
        for needed in [path] + ([tile_netlist] if tile_netlist else []):
            if not os.path.isfile(needed):
                raise NetlistError(f"missing netlist {needed}")
        os.makedirs(work_dir, exist_ok=True)
        json_path = os.path.join(work_dir, f"{top}.json")
        log_path = os.path.join(work_dir, f"{top}.yosys.log")

        commands = []
        for liberty in kit_liberty():
            if not os.path.isfile(liberty):
                raise NetlistError(f"missing Liberty file {liberty}")
            commands.append(f"read_liberty -lib {liberty}")
        # Taps, fill and decaps have no Liberty, and the kit declares them here
        physical = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/empty.v")
        if not os.path.isfile(physical):
            raise NetlistError(f"missing {physical}")
        commands.append(f"read_verilog -lib {physical}")
        # It declares only the regular flavour; the flow also fills with the
        # low-threshold one, so the same empty modules are declared for it
        with open(physical) as physical_file:
            stubs = physical_file.read()
        for flavour in ("L", "SL"):
            flavoured = os.path.join(work_dir, f"physical_{flavour}.v")
            with open(flavoured, "w") as flavoured_file:
                flavoured_file.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", stubs))
            commands.append(f"read_verilog -lib {flavoured}")
        # The tile's netlist only gives the top its ports
        if tile_netlist:
            commands += [f"read_verilog {tile_netlist}", f"blackbox {TILE}"]
        commands += [f"read_verilog {path}", f"hierarchy -check -top {top}", "flatten -noscopeinfo", "setattr -set keep 1 t:*", "opt_clean",
                     f"write_json {json_path}"]
        try:
            result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", "; ".join(commands)],
                                    capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise NetlistError(f"yosys did not run: {error}")
        if result.returncode != 0:
            raise NetlistError(f"yosys exited with {result.returncode} on {path}, see {log_path}")

        with open(json_path) as json_file:
            module = json.load(json_file)["modules"][top]
        self.path = path
        self.top = top
        self.ports = module["ports"]
        self.cells = module["cells"]

        # drivers and loads of each net bit
        self.loads = {}
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise NetlistError(f"cell {name} of {cell['type']} has no port directions")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions[pin] == "input":
                        self.loads.setdefault(bit, []).append((name, pin))
                    else:
                        self.drivers[bit] = name

    def kind(self, cell_type):
        if cell_type == TILE:
            return "tile"
        if cell_type in MACROS:
            return "macro"
        if not KIT_SUFFIX.search(cell_type):
            raise NetlistError(f"unknown cell type {cell_type} in {self.path}")
        if PHYSICAL_ONLY.match(cell_type):
            return "physical"
        if STORAGE.match(cell_type):
            return "storage"
        if CLOCK_GATE.match(cell_type):
            return "clock_gate"
        return "logic"

    def tied_high(self, bit):
        driver = self.drivers.get(bit)
        return bit == "1" or (driver is not None and self.cells[driver]["type"].startswith("TIEHI"))

    def output_bits(self, name):
        cell = self.cells[name]
        bits = []
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                bits += cell["connections"][pin]
        return bits
