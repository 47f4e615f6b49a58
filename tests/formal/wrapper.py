#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wrapper.py : proof table and SBY wrapper of the miter
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

FEED_BANK0 = "feed_buffer_g_bank_0_feed_ram_macro"
READ_DATA = "read data of the modelled bank"


# ============================================================================
# Proofs
# ============================================================================
# Each proof states that the design's ports do not change under the mutation,
# in functional mode from a reset. The registers that the mutation may change
# are listed with the condition under which they may differ, and every other
# register must stay equal.
def valid(copies, stage):
    return copies.gold(f"weight_seq.tag_valid[{stage}]")


def names_bank0(copies, select):
    return "(" + " || ".join(f"{copies.gold(f'{select}[{2 * lane + 1}:{2 * lane}]')} == 2'd0"
                             for lane in range(4)) + ")"


def extra_bank0_reads(copies):
    """Extra reads of feed bank 0 change only samples that no valid lane takes."""
    weak = [("feed_buffer.bank_sample[23:0]",
             f"!({valid(copies, 4)} && {names_bank0(copies, 'crossbar.select_stage4')})"),
            (READ_DATA, f"!({valid(copies, 3)} && {names_bank0(copies, 'crossbar.select_stage3')})")]
    for lane in range(4):
        unit = f"g_lane[{lane}].multiply_lane"
        weak += [(f"{unit}.{name}", f"!{valid(copies, 5)}") for name in ("sample_i_held", "sample_q_held")]
        weak += [(f"{unit}.{name}", f"!{valid(copies, 6)}") for name in ("partial_ii", "partial_qq", "partial_iq", "partial_qi")]
        weak += [(f"{unit}.{name}", f"!{valid(copies, 7)}") for name in ("product_i", "product_q")]
    return {"weak": weak}


def idle_feed_write(copies):
    idle = f"({copies.gold('ingest.feed_write_enable')} == 4'd0 && !{copies.gold('ingest.complete_write')})"
    return {"weak": [("ingest.feed_write_address", idle), ("ingest.feed_write_data", idle)]}


def invalid_tags(copies):
    return {"weak": [(f"weight_seq.tag[{stage}]", f"!{valid(copies, stage)}") for stage in range(3, 8)]}


def reload_without_group(copies):
    """The extra reload writes the value already held, or one never read.

    The accumulator is settled from the first valid first group after a
    reset. Until then the oldest valid group in the pipeline, or the next
    one issued, is a first group. Once settled, tree registers holding a
    first group outside a valid cycle match the accumulator.
    """
    gold = copies.gold
    tree_valid = gold("beam_accumulator.tree_valid")
    tree_first = gold("beam_accumulator.tree_first")
    state = ["  reg settled_held = 1'b0;",
             f"  wire settled = settled_held && {gold('reset_sync.second_stage')};",
             f"  always @(posedge clk) settled_held <= settled || ({tree_valid} && {tree_first});"]

    # Bit 13 of a group tag is its first flag
    oldest_first = gold("weight_seq.next_first")
    for stage in range(3, 8):
        oldest_first = f"({valid(copies, stage)} ? {gold(f'weight_seq.tag[{stage}][13]')} : {oldest_first})"
    oldest_first = f"({tree_valid} ? {tree_first} : {oldest_first})"
    asserts = [f"    if (!settled) assert ({oldest_first});"]
    for rail in range(2):
        held = gold(f"beam_accumulator.tree_sum[{rail}]")
        addend = f"{{{{5{{{held}[26]}}}}, {held}}}"
        asserts.append(f"    if (settled && !{tree_valid} && {tree_first}) "
                       f"assert ({gold(f'beam_accumulator.accumulator[{rail}]')} == {addend});")
    weak = [(f"beam_accumulator.accumulator[{rail}]", "!settled") for rail in range(2)]
    weak.append(("result_data", f"!{gold('beam_accumulator.result_valid')}"))
    return {"weak": weak, "state": state, "asserts": asserts}


PROOFS = {
    "sanity":          {"mutation": ""},
    "read_enable":     {"mutation": "stuck1 feed_buffer.g_bank[0].feed_ram.read_enable",
                        "read_model": FEED_BANK0, "invariants": extra_bank0_reads},
    "write_slot_free": {"mutation": "no_reset ingest.write_slot_free"},
    "input_valid":     {"mutation": "no_reset ingest.input_valid", "invariants": idle_feed_write},
    "stage2_list_end": {"mutation": "no_reset weight_seq.stage2_list_end", "invariants": invalid_tags},
    "term_bank":       {"mutation": "stuck0 crossbar.feed_index[18] into crossbar.read_enable[0]",
                        "read_model": FEED_BANK0, "invariants": extra_bank0_reads},
    "complete_write":  {"mutation": "no_reset ingest.complete_write"},
    "tree_valid":      {"mutation": "stuck1 beam_accumulator.tree_valid into "
                                    "beam_accumulator.accumulator <= beam_accumulator.g_accumulate[*].addend",
                        "invariants": reload_without_group, "depth": 3},
    "feed_in_ready":   {"mutation": "no_reset ingest.feed_in_ready", "expect": "FAIL"},
}


# ============================================================================
# Copies
# ============================================================================
def wire(name):
    return re.sub(r"\W", "_", name)


def port_reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


class Copies:
    """Ports of the two copies and the registers behind them."""

    def __init__(self, model, design):
        modules = json.load(open(model))["modules"]
        self.module = modules["gold"]
        mutant = {name: len(port["bits"]) for name, port in modules["mutant"]["ports"].items()}
        self.ports = {name: port for name, port in self.module["ports"].items()}
        if mutant != {name: len(port["bits"]) for name, port in self.ports.items()}:
            raise SystemExit("wrapper: the copies have different ports")
        self.design_ports = json.load(open(design))["modules"]["chukar_bfn"]["ports"]
        self.by_bits = {}
        preferred = sorted(self.ports, key=lambda name: (name in self.design_ports or name.startswith(("ram__", "mul__")), name))
        for name in preferred:
            for index, bit in enumerate(self.ports[name]["bits"]):
                self.by_bits.setdefault(bit, (name, index))
        self.names = {wire(name): name for name in self.ports}
        if len(self.names) != len(self.ports):
            raise SystemExit("wrapper: two ports share a wire name")

    def width(self, port):
        return len(self.ports[port]["bits"])

    def registers(self):
        """Port slices that hold the registers, one list for each register."""
        found = []
        for name in sorted(self.module["cells"]):
            cell = self.module["cells"][name]
            if "Q" not in cell["connections"]:
                continue
            slices = []
            for bit in cell["connections"]["Q"]:
                port, index = self.by_bits[bit]
                if slices and slices[-1][0] == port and slices[-1][2] == index - 1:
                    slices[-1][2] = index
                else:
                    slices.append([port, index, index])
            found.append([tuple(entry) for entry in slices])
        return found

    def locate(self, name):
        """Port and bit range that hold a register or net, by its RTL name."""
        if name in self.ports:
            return name, 0, self.width(name) - 1
        found = re.fullmatch(r"(.*?)(?:\[(\d+)(?::(\d+))?\])?", name)
        base, high, low = found.group(1), found.group(2), found.group(3)
        nets = self.module["netnames"]
        if name in nets:
            bits = nets[name]["bits"]
        elif base in nets and high is not None:
            offset = nets[base].get("offset", 0)
            high = int(high)
            low = int(low) if low is not None else high
            bits = nets[base]["bits"][low - offset:high - offset + 1]
        else:
            raise SystemExit(f"wrapper: no net {name}")
        places = [self.by_bits.get(bit) for bit in bits]
        if None in places or len({port for port, _ in places}) != 1:
            raise SystemExit(f"wrapper: {name} is not held in one port")
        indexes = [index for _, index in places]
        if indexes != list(range(indexes[0], indexes[0] + len(indexes))):
            raise SystemExit(f"wrapper: {name} is not a contiguous range of its port")
        return places[0][0], indexes[0], indexes[-1]

    def reference(self, role, name):
        port, low, high = self.locate(name)
        whole = low == 0 and high == self.width(port) - 1
        return f"{role}_{wire(port)}" + ("" if whole else f"[{high}:{low}]" if high != low else f"[{low}]")

    def gold(self, name):
        return self.reference("g", name)


# ============================================================================
# Wrapper
# ============================================================================
def ranges(indexes):
    """Contiguous runs of bit indexes."""
    result = []
    for index in indexes:
        if result and result[-1][1] == index - 1:
            result[-1][1] = index
        else:
            result.append([index, index])
    return result


def write_wrapper(copies, proof):
    lines = []
    add = lines.append
    extra = proof.get("invariants", lambda _: {})(copies)
    read_model = proof.get("read_model")
    mutated = proof["mutation"].split()[1] if proof["mutation"].startswith("no_reset") else None

    ports = copies.ports
    design_inputs = [port for port, entry in copies.design_ports.items() if entry["direction"] == "input"]
    ram_outputs = [port for port in ports if port.startswith("ram__") and ports[port]["direction"] == "input"]
    products = sorted({port[:-3] for port in ports if port.startswith("mul__")})
    modelled = {f"ram__{read_model}__B_DOUT"} if read_model else set()
    shared = [port for port in ram_outputs if port not in modelled]

    # Ports and copies
    free = [(port, copies.width(port)) for port in design_inputs + shared]
    free += [(f"{wire(product)}__free", copies.width(product + "__Y")) for product in products]
    free += [(f"{wire(product)}__other", copies.width(product + "__Y")) for product in products]
    if read_model:
        free += [("read_shared", 32), ("read_other", 32)]
    add(f"module wrapper (")
    add(",\n".join(f"  input wire [{width - 1}:0] {wire(port)}" for port, width in free))
    add(");")
    for role in ("g", "m"):
        for port in ports:
            if port not in design_inputs and port not in shared:
                add(f"  wire [{copies.width(port) - 1}:0] {role}_{wire(port)};")
    for role, module in (("g", "gold"), ("m", "mutant")):
        connections = []
        for port in ports:
            local = wire(port) if port in design_inputs or port in shared else f"{role}_{wire(port)}"
            connections.append(f".{port_reference(port)}({local})")
        add(f"  {module} {role} (\n    " + ",\n    ".join(connections) + "\n  );")

    # Multipliers
    add("")
    add("  // A product is the same whenever its operands are")
    for product in products:
        tag = wire(product)
        add(f"  assign g_{tag}__Y = {tag}__free;")
        add(f"  assign m_{tag}__Y = (g_{tag}__A == m_{tag}__A && g_{tag}__B == m_{tag}__B) ? {tag}__free : {tag}__other;")

    # Feed bank read data
    if read_model:
        pin = lambda role, name: f"{role}_ram__{read_model}__{name}"
        add("")
        add("  // Read data of the mutated bank, the same word for one address read by both")
        add("  reg [31:0] g_read_data, m_read_data;")
        add("  always @(posedge clk) begin")
        add(f"    if ({pin('g', 'B_MEN')}) g_read_data <= read_shared;")
        add(f"    if ({pin('m', 'B_MEN')}) m_read_data <= ({pin('g', 'B_MEN')} && "
            f"{pin('g', 'B_ADDR')} == {pin('m', 'B_ADDR')}) ? read_shared : read_other;")
        add("  end")
        add(f"  assign {pin('g', 'B_DOUT')} = g_read_data;")
        add(f"  assign {pin('m', 'B_DOUT')} = m_read_data;")

    # Environment
    add("")
    add("  reg init = 1'b1;")
    add("  reg [7:0] cycle = 8'd0;")
    add("  always @(posedge clk) begin")
    add("    init <= 1'b0;")
    add("    if (cycle != 8'hff) cycle <= cycle + 8'd1;")
    add("  end")
    add("")
    add("  always @* begin")
    add("    assume (!scan_mode);")
    add("    assume (!scan_en);")
    add("    if (cycle == 8'd0) assume (!rst_n);")
    add("  end")
    lines += extra.get("state", [])

    # Start state
    registers = copies.registers()
    mutated_bits = set()
    if mutated:
        port, low, high = copies.locate(mutated)
        mutated_bits = {(port, index) for index in range(low, high + 1)}
    slice_of = lambda role, port, low, high: f"{role}_{wire(port)}[{high}:{low}]"
    add("")
    add("  // Same start state, except a register that lost its reset")
    add("  always @* if (init) begin")
    for slices in registers:
        for port, low, high in slices:
            if (port, low) not in mutated_bits:
                add(f"    assume ({slice_of('g', port, low, high)} == {slice_of('m', port, low, high)});")
    if read_model:
        add("    assume (g_read_data == m_read_data);")
    add("  end")

    # Registers allowed to differ
    weak = []
    for register, condition in extra.get("weak", []):
        if register != READ_DATA:
            weak.append((*copies.locate(register), condition))
    if mutated:
        weak.append((*copies.locate(mutated), f"!{copies.gold('reset_sync.second_stage')}"))
    weak_bits = {(port, index) for port, low, high, _ in weak for index in range(low, high + 1)}

    # Properties
    add("")
    add("  always @* begin")
    add("    assert (init == (cycle == 8'd0));")
    for port, entry in copies.design_ports.items():
        if entry["direction"] == "output":
            add(f"    assert (g_{wire(port)} == m_{wire(port)});")
    for port in sorted(port for port in ports if port.startswith("ram__") and ports[port]["direction"] == "output"):
        macro, pin = port[5:].rsplit("__", 1)
        if pin.endswith("CLK"):
            continue
        enable = f"g_ram__{macro}__{pin[0]}_MEN"
        same = f"g_{port} == m_{port}"
        if pin.endswith("_MEN") and macro == read_model and pin == "B_MEN":
            add(f"    assert (!g_{port} || m_{port});")
        elif pin.endswith("_MEN"):
            add(f"    assert ({same});")
        elif pin == "A_DIN" and f"ram__{macro}__A_WEN" in ports:
            add(f"    if ({enable} && g_ram__{macro}__A_WEN) assert ({same});")
        else:
            add(f"    if ({enable}) assert ({same});")
    for slices in registers:
        for port, low, high in slices:
            strong = [index for index in range(low, high + 1) if (port, index) not in weak_bits]
            for first, last in ranges(strong):
                add(f"    assert ({slice_of('g', port, first, last)} == {slice_of('m', port, first, last)});")
    for port, low, high, condition in weak:
        add(f"    if (!({condition})) assert ({slice_of('g', port, low, high)} == {slice_of('m', port, low, high)});")
    for register, condition in extra.get("weak", []):
        if register == READ_DATA:
            add(f"    if (!({condition})) assert (g_read_data == m_read_data);")
    lines += extra.get("asserts", [])
    add("  end")
    add("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("model", help="the two copies with their registers exposed, JSON")
    parser.add_argument("design", help="elaborated design, JSON")
    parser.add_argument("output", help="wrapper, SystemVerilog")
    arguments = parser.parse_args()
    copies = Copies(arguments.model, arguments.design)
    open(arguments.output, "w").write(write_wrapper(copies, PROOFS[arguments.proof]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
