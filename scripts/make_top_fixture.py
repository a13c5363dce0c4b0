#!/usr/bin/env python3
import argparse
from pathlib import Path

DBU = 1000
ROW = 270
SITE = 54
DIE = (360.0, 240.0)
LANE = (75.0, 99.36)
MEMORY = (336.0, 136.08)
PLACES = {"u_lane0": (12.0, 138.24), "u_lane1": (99.0, 138.24), "u_lane2": (186.0, 138.24),
          "u_lane3": (273.0, 138.24), "u_mem": (12.0, 0.0)}
CHAIN_FLOPS = 400
FRONT_FLOPS = 60
SYNCHRONIZERS = {"clk": ["u_reset.u_core_sync", "u_reset.u_front_seen_sync", "u_regs.u_request_sync"],
                 "reg_clk": ["u_reset.u_front_sync", "u_reset.u_core_seen_sync", "u_reg_front.u_ack_sync"]}


def dbu(value):
    return round(value * DBU)


def abstract(name, size, chains):
    lines = [f"MACRO {name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {size[0]:.3f} BY {size[1]:.3f} ;"]
    pins = [("clk", "INPUT"), ("scan_en", "INPUT")]
    pins += [(f"scan_in[{k}]", "INPUT") for k in range(chains)]
    pins += [(f"scan_out[{k}]", "OUTPUT") for k in range(chains)]
    for index, (pin, direction) in enumerate(pins):
        x = 30.0 + 0.5 * index
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT", "      LAYER M5 ;",
                  f"        RECT {x:.3f} {size[1] - 0.1:.3f} {x + 0.024:.3f} {size[1]:.3f} ;", "    END", f"  END {pin}"]
    lines.append(f"END {name}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    out = parser.parse_args().out
    out.mkdir(parents=True, exist_ok=True)
    (out / "esu_lane.lef").write_text("VERSION 5.8 ;\n" + abstract("esu_lane", LANE, 6) + "END LIBRARY\n")
    (out / "esu_mem.lef").write_text("VERSION 5.8 ;\n" + abstract("esu_mem", MEMORY, 5) + "END LIBRARY\n")

    # flops in the west column, clear of the partitions' halos
    components = []
    for name, (x, y) in PLACES.items():
        components.append(f"    - {name} {'esu_mem' if name == 'u_mem' else 'esu_lane'} + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    chains = {}
    position = 0
    for clock, bits, count in (("clk", range(29, 34), CHAIN_FLOPS), ("reg_clk", [34], FRONT_FLOPS)):
        synchronizers = list(SYNCHRONIZERS[clock])
        for bit in bits:
            order = []
            for k in range(count):
                if synchronizers and k in (10, 20, 30):
                    prefix = synchronizers.pop()
                    order += [f"{prefix}.stage1", f"{prefix}.stage2"]
                order.append(f"u_{clock}_{bit}.state{k}")
            chains[bit] = (clock, order)
            for flop in order:
                x = 1000 + (position % 7) * 1300
                y = (position // 7) * ROW
                position += 1
                components.append(f"    - {flop} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) {'N' if (y // ROW) % 2 == 0 else 'FS'} ;")

    # pins by side
    pins = []
    def pin(name, direction, side, offset):
        x, y = {"west": (0, dbu(offset)), "east": (dbu(DIE[0]), dbu(offset)), "north": (dbu(offset), dbu(DIE[1]))}[side]
        box = {"west": "( 0 -12 ) ( 96 12 )", "east": "( -96 -12 ) ( 0 12 )", "north": "( -12 -96 ) ( 12 0 )"}[side]
        pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
                    f"        + LAYER {'M4' if side != 'north' else 'M5'} {box}\n        + PLACED ( {x} {y} ) N ;")
    pin("edge_valid", "INPUT", "west", 180.0)
    pin("edge_ready", "OUTPUT", "west", 181.0)
    pin("load_valid", "INPUT", "west", 60.0)
    pin("load_ready", "OUTPUT", "west", 61.0)
    pin("result_valid", "OUTPUT", "east", 180.0)
    pin("result_ready", "INPUT", "east", 181.0)
    for index, name in enumerate(["clk", "rst_n", "reg_clk", "reg_rst_n", "reg_req", "reg_ack", "scan_en"]):
        pin(name, "OUTPUT" if name == "reg_ack" else "INPUT", "north", 20.0 + index)
    for bit in range(35):
        pin(f"scan_in[{bit}]", "INPUT", "north", 200.0 + bit)
        pin(f"scan_out[{bit}]", "OUTPUT", "north", 240.0 + bit)

    # nets
    nets = []
    for clock in ("clk", "reg_clk"):
        loads = " ".join(f"( {flop} CLK )" for bit, (domain, order) in chains.items() if domain == clock for flop in order)
        extra = " ".join(f"( {name} clk )" for name in PLACES) if clock == "clk" else ""
        nets.append(f"    - {clock} ( PIN {clock} ) {loads} {extra} + USE SIGNAL ;")
    loads = " ".join(f"( {flop} SE )" for clock, order in chains.values() for flop in order)
    nets.append(f"    - scan_en ( PIN scan_en ) {loads} " + " ".join(f"( {name} scan_en )" for name in PLACES) + " + USE SIGNAL ;")
    for bit, (clock, order) in chains.items():
        nets.append(f"    - scan_in[{bit}] ( PIN scan_in[{bit}] ) ( {order[0]} SI ) + USE SIGNAL ;")
        for k in range(len(order) - 1):
            nets.append(f"    - link_{bit}_{k} ( {order[k]} QN ) ( {order[k + 1]} SI ) + USE SIGNAL ;")
        nets.append(f"    - scan_out[{bit}] ( PIN scan_out[{bit}] ) ( {order[-1]} QN ) + USE SIGNAL ;")
    first = 0
    for name, count in (("u_lane0", 6), ("u_lane1", 6), ("u_lane2", 6), ("u_lane3", 6), ("u_mem", 5)):
        for k in range(count):
            nets.append(f"    - scan_in[{first + k}] ( PIN scan_in[{first + k}] ) ( {name} scan_in[{k}] ) + USE SIGNAL ;")
            nets.append(f"    - scan_out[{first + k}] ( PIN scan_out[{first + k}] ) ( {name} scan_out[{k}] ) + USE SIGNAL ;")
        first += count
    for name in ("edge_valid", "edge_ready", "load_valid", "load_ready", "result_valid", "result_ready",
                 "rst_n", "reg_rst_n", "reg_req", "reg_ack"):
        nets.append(f"    - {name} ( PIN {name} ) + USE SIGNAL ;")

    rows = [f"ROW ROW_{k} asap7sc7p5t 0 {k * ROW} {'N' if k % 2 == 0 else 'FS'} DO {dbu(DIE[0]) // SITE} BY 1 STEP {SITE} 0 ;"
            for k in range(dbu(DIE[1]) // ROW)]
    header = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN esu_top ;", f"UNITS DISTANCE MICRONS {DBU} ;",
              f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
    def layout(net_lines):
        return "\n".join(header + rows + [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS",
                         f"PINS {len(pins)} ;"] + pins + ["END PINS", f"NETS {len(net_lines)} ;"] + net_lines + ["END NETS", "END DESIGN", ""])
    (out / "place.def").write_text(layout(nets))
    (out / "floorplan.def").write_text(layout(nets))
    unstitched = [line for line in nets if " SI )" not in line and " QN )" not in line]
    (out / "scan.def").write_text(layout(unstitched))
    print(f"top layout with {len(components) - len(PLACES)} flops on {len(chains)} chains in {out}")


if __name__ == "__main__":
    main()
