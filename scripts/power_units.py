import re
import sys
from collections import deque

import odb

CLOCK_PORTS = ("clk", "pclk")
GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
TREE_MASTERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
TOP_TREE = ("clk_trunk", "clk_branch", "clk_delay", "clk_region_root", "clk_junction", "clk_feed", "clk_tap")
REPAIR = ("fanout", "wire", "rebuffer", "load", "split", "max_length", "max_cap")

# Register groups of the partition, by the name that synthesis keeps
PARTITION_UNITS = (
    (r"u_column\.g_slot", "MAC columns: accumulators"),
    (r"u_column\.(partial|product)", "MAC columns: multiplier"),
    (r"u_column\.ref_lane_q", "MAC columns: read capture"),
    (r"u_column\.sample", "MAC columns: sample copies"),
    (r"u_column\.best", "MAC columns: running best"),
    (r"^u_tree\.", "compare tree"),
    (r"^u_seq\.", "sequencer"),
    (r"^u_cfg\.", "configuration engine"),
    (r"^rpt_data", "report port"),
    (r"^(bc_|cfg_|rst_n_q)", "broadcast and configuration ports"),
)


def plain(name):
    return name.replace("\\", "")


def sequential(inst):
    master = inst.getMaster()
    if master.isBlock():
        return False
    name = master.getName()
    return re.match(r"sg13g2_(s?dfr|dll|dlh|sdfb|dfrb|edfr|sdfr)", name) is not None


def unit_of(name, level):
    name = plain(name)
    if name.startswith("spare_"):
        return "spare cells"
    if level == "sam_partition":
        for pattern, unit in PARTITION_UNITS:
            if re.search(pattern, name):
                return unit
        return "other registers"
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return "u_core." + re.sub(r"\[\d+\]|\$.*", "", parts[1])
    return re.sub(r"\[\d+\]|\$.*", "", parts[0])


def driven_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_tree(block, level):
    """Cells of the clock network with their kind and stage, counted from the clock port."""
    kinds = {}
    queue = deque()
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is not None and bterm.getNet() is not None:
            queue.append((bterm.getNet(), 0))
    seen = set()
    while queue:
        net, stage = queue.popleft()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in driven_loads(net):
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            name = plain(inst.getName())
            if master.startswith(GATES):
                kinds[name] = ("clock gates", stage + 1)
            elif master.startswith(TREE_MASTERS):
                kinds[name] = (None, stage + 1)
            else:
                continue
            following = output_net(inst)
            if following is not None:
                queue.append((following, stage + 1))
    # Leaves drive registers or macros and no tree cell.
    for inst in block.getInsts():
        name = plain(inst.getName())
        if name not in kinds or kinds[name][0] is not None:
            continue
        stage = kinds[name][1]
        net = output_net(inst)
        loads = driven_loads(net) if net is not None else []
        tree_loads = [load for load in loads if plain(load.getInst().getName()) in kinds]
        if level == "tropea_sam" and name.startswith(TOP_TREE):
            kind = "clock: top trunk, branches and balance"
        elif name.startswith("delaybuf"):
            kind = "clock: tree delay buffers"
        elif loads and not tree_loads:
            kind = "clock: leaves"
        else:
            kind = f"clock: tree stage {stage}"
        kinds[name] = (kind, stage)
    return kinds


def endpoint_unit(block, start, level, units, register_units):
    """The unit of the first register, macro or port that a cell's output reaches."""
    queue = deque([start])
    seen = {start.getId()}
    while queue:
        inst = queue.popleft()
        net = output_net(inst)
        if net is None:
            continue
        for bterm in net.getBTerms():
            return "ports" if level == "tropea_sam" else "report port"
        loads = sorted(driven_loads(net), key=lambda iterm: plain(iterm.getInst().getName()))
        for iterm in loads:
            load = iterm.getInst()
            name = plain(load.getName())
            if name in register_units:
                return register_units[name]
            if load.getMaster().isBlock():
                return "macro inputs"
        for iterm in loads:
            load = iterm.getInst()
            if plain(load.getName()) in units:
                return units[plain(load.getName())]
            if load.getId() not in seen:
                seen.add(load.getId())
                queue.append(load)
    return "unloaded"


def main():
    odb_path, output = sys.argv[1], sys.argv[2]
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    level = block.getName()
    tree = clock_tree(block, level)

    rows = {}
    register_units = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        master = inst.getMaster()
        if master.isBlock():
            kind = "partitions" if master.getName() == "sam_partition" else "SRAMs"
            rows[name] = (kind, master.getName())
        elif name in tree:
            rows[name] = (tree[name][0], f"stage {tree[name][1]}")
        elif sequential(inst):
            unit = unit_of(name, level)
            register_units[name] = unit
            rows[name] = ("registers", unit)

    units = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        if name in rows:
            continue
        master = inst.getMaster()
        cell = master.getName()
        if master.isFiller() or master.getType() in ("CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP_PRE", "CORE_SPACER") \
                or cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
            rows[name] = ("physical and tie cells", cell)
        elif name.startswith("spare_"):
            rows[name] = ("spare cells", cell)
        elif name.startswith("hold"):
            rows[name] = ("hold repair", cell)
        elif name.startswith(REPAIR):
            rows[name] = ("design repair", cell)
        elif name.startswith(("input", "output")):
            rows[name] = ("port buffers", cell)
        else:
            unit = endpoint_unit(block, inst, level, units, register_units)
            units[name] = unit
            rows[name] = ("logic", unit)

    with open(output, "w") as handle:
        handle.write("instance\tkind\tdetail\n")
        for name in sorted(rows):
            kind, detail = rows[name]
            handle.write(f"{name}\t{kind}\t{detail}\n")
    print(f"POWER UNITS {level}: {len(rows)} instances, {sum(1 for row in rows.values() if row[0].startswith('clock'))} clock cells")


if __name__ == "__main__":
    main()
