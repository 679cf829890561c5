# Floorplan check on crafted floorplans

import copy
import math
import sys
import types
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan as floorplan  # noqa: E402

DIE = 2786.0
SIDE = 2086.56
CORE_X = 350.4
CORE_Y = 351.54
PAD_WIDTH = 80.0
SIZES = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_2P_512x16_c2_bm_bist": (402.61, 219.77)}


def instance(name, master, box, orient="R0", status="PLACED", block=False, core=False):
    return {"name": name, "master": master, "box": list(box), "orient": orient, "status": status,
            "block": block, "core": core}


def pad_box(edge, left):
    """Box of a pad whose lower or left edge along its row is at left."""
    if edge == "west":
        return [140.0, left, 320.0, left + PAD_WIDTH]
    if edge == "east":
        return [DIE - 320.0, left, DIE - 140.0, left + PAD_WIDTH]
    if edge == "south":
        return [left, 140.0, left + PAD_WIDTH, 320.0]
    return [left, DIE - 320.0, left + PAD_WIDTH, DIE - 140.0]


def add_pads(data):
    """Pads at the flow's positions, fillers in every gap, corners and bond pads."""
    row_start, row_end = 320.0, DIE - 320.0
    lane_start, lane_end = DIE / 2 - 5 * PAD_WIDTH, DIE / 2 + 5 * PAD_WIDTH
    for edge, names in floorplan.PAD_ORDER.items():
        lane = floorplan.LANE_EDGE[edge]
        group = floorplan.lane_group(lane)
        first = names.index(group[0])
        spans = [(row_start, lane_start, names[:first]), (lane_start, lane_end, group),
                 (lane_end, row_end, names[first + 10:])]
        lefts = []
        for start, end, members in spans:
            pitch = (end - start) / len(members)
            for index, name in enumerate(members):
                left = math.floor(start + (index + 0.5) * pitch - PAD_WIDTH / 2)
                lefts.append(left)
                if name.startswith("supply_"):
                    pad = instance(f"u_{name}", "sg13g2_IOPadVdd", pad_box(edge, left))
                    pad.update(port=None, core_net=None)
                else:
                    pad = instance(f"u_pad_{name}.u_cell", "sg13g2_IOPadIn", pad_box(edge, left))
                    pad.update(port=name, core_net=f"{name}_core")
                data["instances"].append(pad)
                data["pads"].append(pad)
                data["instances"].append(instance(f"bond_{name}", "bondpad_70x70", pad_box(edge, left)))
        # Fill every gap between pads
        ends = [row_start] + [left + PAD_WIDTH for left in lefts]
        starts = lefts + [row_end]
        for index, (gap_start, gap_end) in enumerate(zip(ends, starts)):
            if gap_end - gap_start > 0.001:
                box = pad_box(edge, gap_start)
                along = 0 if edge in ("north", "south") else 1
                box[along + 2] = gap_end
                data["instances"].append(instance(f"filler_{edge}_{index}", "sg13g2_Filler1000", box))
    for x, y in ((140, 140), (DIE - 320, 140), (140, DIE - 320), (DIE - 320, DIE - 320)):
        data["instances"].append(instance(f"corner_{x}_{y}", "sg13g2_Corner", [x, y, x + 180, y + 180]))


def add_macros(data):
    for name, (x, y, orient, master) in floorplan.macro_plan(SIDE).items():
        width, height = SIZES[master]
        box = [CORE_X + x, CORE_Y + y, CORE_X + x + width, CORE_Y + y + height]
        data["instances"].append(instance(f"u_core.{name}.u_memory.u_sram", master, box, orient, "FIRM", block=True))


def add_cells(data, utilization=0.52, halo=20.0):
    """Square cells on a 16 um grid clear of the halos, sized to reach the utilization."""
    macros = [i["box"] for i in data["instances"] if i["block"]]
    keep_out = [[b[0] - halo - 16, b[1] - halo - 16, b[2] + halo + 16, b[3] + halo + 16] for b in macros]
    spots = []
    for column in range(int(SIDE // 16)):
        for row in range(int(SIDE // 16)):
            x, y = CORE_X + 16 * column + 1, CORE_Y + 16 * row + 1
            if not any(floorplan.overlaps([x, y, x + 1, y + 1], box) for box in keep_out):
                spots.append((x, y))
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros)
    cell_side = math.sqrt((utilization * SIDE * SIDE - macro_area) / len(spots))
    assert cell_side < 15
    for index, (x, y) in enumerate(spots):
        data["instances"].append(instance(f"cell_{index}", "sg13g2_nand2_1", [x, y, x + cell_side, y + cell_side], core=True))
    data["rows"].append([CORE_X, CORE_Y, CORE_X + SIDE, CORE_Y + 3.78])


def add_scan(data):
    """Three chains of three flops, one buffer and one lockup latch each."""
    for chain in range(3):
        net = f"scan_in[{chain}]_core"
        for position in range(3):
            flop = f"chain{chain}_flop{position}"
            output = f"scan_out[{chain}]_core" if position == 2 else f"{flop}_q"
            data["scan"].append({"name": flop, "master": "sg13g2_sdfrbpq_1", "links": {"SCD": net, "Q": output}})
            net = output
            if position == 0:
                data["buffers"].append([net, f"{net}_buffered"])
                net = f"{net}_buffered"
            if position == 1:
                latch = f"chain{chain}_lockup"
                data["scan"].append({"name": latch, "master": "sg13g2_dllrq_1", "links": {"D": net, "Q": f"{latch}_q"}})
                net = f"{latch}_q"


def good_floorplan():
    data = {"die": [0.0, 0.0, DIE, DIE], "core": [CORE_X, CORE_Y, CORE_X + SIDE, CORE_Y + SIDE],
            "layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"],
            "rows": [], "instances": [], "pads": [], "scan": [], "buffers": []}
    add_pads(data)
    add_macros(data)
    add_cells(data)
    add_scan(data)
    return data


SETTINGS = types.SimpleNamespace(utilization=0.52, utilization_tolerance=0.03, halo=20.0, spacing=40.0,
                                 min_layer="Metal2", max_layer="Metal5", route_top_layer="TopMetal1", scan=True)
GOOD = good_floorplan()


def misses(data, **changes):
    settings = types.SimpleNamespace(**dict(vars(SETTINGS), **changes))
    return floorplan.run_checks(data, settings).missed


def find(data, name):
    return next(i for i in data["instances"] if i["name"] == name)


def test_good_floorplan_passes():
    assert misses(GOOD) == []


# Each case breaks one target and names the check that must miss
def low_utilization(data):
    data["instances"] = [i for i in data["instances"] if not i["core"] or int(i["name"].split("_")[1]) % 4]


def cell_in_halo(data):
    bank = find(data, "u_core.u_bank_p03.u_memory.u_sram")["box"]
    find(data, "cell_0")["box"] = [bank[0] - 10, bank[1] - 10, bank[0] - 5, bank[1] - 5]


def row_in_halo(data):
    bank = find(data, "u_core.u_bank_p12.u_memory.u_sram")["box"]
    data["rows"].append([bank[0] - 15, bank[3] + 5, bank[2] + 15, bank[3] + 8.78])


def macro_turned(data):
    find(data, "u_core.u_bank_p02.u_memory.u_sram")["orient"] = "R0"


def macro_moved(data):
    box = find(data, "u_core.u_delay_line1.u_memory.u_sram")["box"]
    box[0] += 5
    box[2] += 5


def macro_unfixed(data):
    find(data, "u_core.u_delay_line2.u_memory.u_sram")["status"] = "PLACED"


def pads_swapped(data):
    irq = find(data, "u_pad_irq.u_cell")
    scan_en = find(data, "u_pad_scan_en.u_cell")
    irq["box"], scan_en["box"] = scan_en["box"], irq["box"]


def irq_on_north(data):
    irq = find(data, "u_pad_irq.u_cell")
    spi = find(data, "u_pad_spi_sclk.u_cell")
    irq["box"], spi["box"] = spi["box"], irq["box"]


def supply_missing(data):
    data["pads"] = [p for p in data["pads"] if p["name"] != "u_supply_south_iovss"]
    data["instances"] = [i for i in data["instances"] if i["name"] != "u_supply_south_iovss"]


def lane_clock_moved(data):
    clock = find(data, "u_pad_lane2_clk.u_cell")
    bit = find(data, "u_pad_lane2_data[4].u_cell")
    clock["box"], bit["box"] = bit["box"], clock["box"]


def filler_missing(data):
    data["instances"] = [i for i in data["instances"] if i["name"] != "filler_east_3"]


def corner_missing(data):
    data["instances"] = [i for i in data["instances"] if i["master"] != "sg13g2_Corner" or i["name"] != "corner_140_140"]


def bond_pad_missing(data):
    data["instances"] = [i for i in data["instances"] if i["name"] != "bond_rst_n"]


def pad_in_core(data):
    find(data, "u_pad_test_mode.u_cell")["box"] = [1000.0, 1000.0, 1080.0, 1180.0]


def chain_broken(data):
    next(cell for cell in data["scan"] if cell["name"] == "chain1_flop1")["links"]["SCD"] = "unconnected"


def chains_unequal(data):
    last = next(cell for cell in data["scan"] if cell["name"] == "chain1_flop2")
    net = "chain1_flop2_q"
    last["links"]["Q"] = net
    for position in range(3, 6):
        output = "scan_out[1]_core" if position == 5 else f"chain1_flop{position}_q"
        data["scan"].append({"name": f"chain1_flop{position}", "master": "sg13g2_sdfrbpq_1",
                             "links": {"SCD": net, "Q": output}})
        net = output


def lockup_off_chain(data):
    data["scan"].append({"name": "stray_lockup", "master": "sg13g2_dllrq_1", "links": {"D": "nowhere", "Q": "nothing"}})


CASES = [
    (low_utilization, {}, "utilization within"),
    (cell_in_halo, {}, "no cell inside a 20 um macro halo"),
    (row_in_halo, {}, "no row inside a macro halo"),
    (macro_turned, {}, "u_bank_p02 orientation MX"),
    (macro_moved, {}, "u_delay_line1 at its offset"),
    (macro_unfixed, {}, "u_delay_line2 is fixed"),
    (pads_swapped, {}, "east pads in the plan's order"),
    (irq_on_north, {}, "north pads in the plan's order"),
    (supply_missing, {}, "south edge has pad IOVSS"),
    (lane_clock_moved, {}, "lane 2 clock pad fifth of ten"),
    (filler_missing, {}, "east IO row closed from corner to corner"),
    (corner_missing, {}, "four pad ring corners"),
    (bond_pad_missing, {}, "a bond pad for every pad"),
    (pad_in_core, {}, "every pad in an IO row"),
    (chain_broken, {}, "chain 1 ends at scan_out[1]"),
    (chains_unequal, {}, "chains of about equal length"),
    (lockup_off_chain, {}, "every lockup latch lies on a chain"),
    (None, {"max_layer": "TopMetal3"}, "routing layer TopMetal3 within Metal1 to TopMetal2"),
    (None, {"min_layer": "Metal5", "max_layer": "Metal2"}, "routing layers in order"),
    (None, {"route_top_layer": "Metal4"}, "routing layers in order"),
    (None, {"route_top_layer": "TopMetal2"}, "TopMetal2 kept for supplies"),
    (None, {"utilization": 0.60}, "utilization within"),
]


@pytest.mark.parametrize("change, settings, label", CASES,
                         ids=[case[0].__name__ if case[0] else f"settings_{'_'.join(case[1])}" for case in CASES])
def test_bad_floorplan_misses(change, settings, label):
    data = copy.deepcopy(GOOD)
    if change:
        change(data)
    missed = misses(data, **settings)
    assert any(miss.startswith(label) for miss in missed), missed
