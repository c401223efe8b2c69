#!/usr/bin/env python3
import argparse
import pathlib
import random
from collections import defaultdict
from dataclasses import dataclass, field

LANE_COUNTS = (3, 4, 5, 6)
COUNT_BITS = 5
FRAME_LIMIT = 1 << COUNT_BITS
SEARCH_SEED = 1
SEARCH_TRIALS = 4000

# PHI[4] is a constant, PHI[2] and PHI[3] are wiring from the candidate
# registers, PHI[0] and PHI[1] are registered at the end of cycle 1.
COLUMN_ORDER = (4, 2, 3, 0, 1)
PHI_READY = {4: 0, 2: 1, 3: 1, 0: 2, 1: 2}

ENTRIES = [(i, j) for i in range(5) for j in range(i, 5)]
ENTRY = {pair: number for number, pair in enumerate(ENTRIES)}

ISSUE_OPS = ("gain", "error", "quad", "square", "bound", "outer",
             "update_acc", "update_prod", "step", "theta")
FINISH_OPS = ("gain_first", "gain_add", "gain_last", "pass", "hold",
              "step", "update", "theta", "reduce")
PREPARE_OPS = ("update", "theta")
ACC_WRITERS = ("gain_first", "gain_add", "gain_last", "pass", "hold")
EVENTS = ("reduce_first", "load_e", "load_w", "recip_seed", "recip_product",
          "recip_refine", "load_refined", "compare", "write_valid", "snapshot_load",
          "frame_last")


def entry(i, j):
    return ENTRY[(min(i, j), max(i, j))]


@dataclass
class Issue:
    op: str
    flag: int = 0
    row: int = 0
    col: int = 0
    entry: int = 0


@dataclass
class Frame:
    lanes: int
    issue: dict = field(default_factory=dict)
    finish: dict = field(default_factory=dict)
    writeback: dict = field(default_factory=dict)
    prepare: dict = field(default_factory=dict)
    events: dict = field(default_factory=lambda: defaultdict(set))
    write_word: dict = field(default_factory=dict)
    square_lane: int = 0
    bound_lane: int = 0
    accept_length: int = 0
    reject_length: int = 0

    def free(self, cycle, lane):
        return (cycle, lane) not in self.issue

    def place(self, cycle, lane, issue, finish=None, finish_index=0):
        assert self.free(cycle, lane), (cycle, lane, issue)
        assert cycle + 2 < FRAME_LIMIT
        self.issue[(cycle, lane)] = issue
        if finish:
            self.finish[(cycle + 2, lane)] = (finish, finish_index)
        if finish in PREPARE_OPS:
            self.prepare[(cycle + 1, lane)] = (finish, finish_index)

    def acc_writes(self, lane):
        return {cycle for (cycle, other), (op, _) in self.finish.items()
                if other == lane and op in ACC_WRITERS}

    def copy(self):
        duplicate = Frame(self.lanes)
        duplicate.issue = dict(self.issue)
        duplicate.finish = dict(self.finish)
        duplicate.writeback = dict(self.writeback)
        duplicate.prepare = dict(self.prepare)
        duplicate.events = defaultdict(set, {k: set(v) for k, v in self.events.items()})
        duplicate.write_word = dict(self.write_word)
        duplicate.square_lane = self.square_lane
        duplicate.bound_lane = self.bound_lane
        return duplicate


def earliest(frame, start, lanes=None):
    lanes = range(frame.lanes) if lanes is None else lanes
    cycle = start
    while True:
        for lane in lanes:
            if frame.free(cycle, lane):
                return cycle, lane
        cycle += 1


# GAIN: one row of P' * PHI per lane, rows dealt out round robin
def schedule_gain(frame):
    gain_ready = {}
    gain_lane = {}
    reads = defaultdict(list)
    for lane in range(frame.lanes):
        cycle = 0
        for row in range(lane, 5, frame.lanes):
            for position, col in enumerate(COLUMN_ORDER):
                cycle = max(cycle, PHI_READY[col])
                if position == 0:
                    finish = "gain_first"
                elif position == 4:
                    finish = "gain_last"
                else:
                    finish = "gain_add"
                number = entry(row, col)
                frame.place(cycle, lane, Issue("gain", row=row, col=col, entry=number),
                            finish, row)
                reads[number].append((cycle, lane))
                cycle += 1
            gain_ready[row] = cycle + 1
            gain_lane[row] = lane

    # The first reader scales the entry and writes P' back from its operand
    # register one cycle later, so reads from two cycles on see P'.
    for number, readers in reads.items():
        first_cycle, first_lane = min(readers)
        frame.writeback[(first_cycle + 1, first_lane)] = number
        for cycle, lane in readers:
            if cycle <= first_cycle + 1:
                frame.issue[(cycle, lane)].flag = 1
    return gain_ready, gain_lane


# ERROR AND QUADRATIC FORM: two windows of the reduction adder
def schedule_sums(frame, gain_ready, gain_lane):
    error_reduce = []
    for index in sorted(range(5), key=lambda i: PHI_READY[i]):
        cycle, lane = earliest(frame, PHI_READY[index])
        frame.place(cycle, lane, Issue("error", row=index, col=index), "reduce")
        error_reduce.append(cycle + 2)
    load_e = max(error_reduce) + 1

    quad_reduce = []
    for index in sorted(range(5), key=lambda i: gain_ready[i]):
        bypass = gain_ready[index]
        lane = gain_lane[index]
        if frame.free(bypass, lane) and bypass + 2 >= load_e:
            cycle, flag = bypass, 1
        else:
            cycle, lane = earliest(frame, max(bypass + 1, load_e - 2))
            flag = 0
        frame.place(cycle, lane, Issue("quad", flag=flag, row=index, col=index), "reduce")
        quad_reduce.append(cycle + 2)
    load_w = max(quad_reduce) + 1

    frame.events[min(error_reduce)].add("reduce_first")
    frame.events[min(quad_reduce)].add("reduce_first")
    frame.events[load_e].add("load_e")
    frame.events[load_w].add("load_w")
    return load_e, load_w


# RESIDUAL TEST: E*E in one lane's accumulator, RR/2 * W in another's product
def schedule_test(frame, load_e, load_w):
    compare = load_w + 2
    bound_lane = next(lane for lane in range(frame.lanes) if frame.free(load_w, lane))
    frame.place(load_w, bound_lane, Issue("bound", flag=1))
    frame.bound_lane = bound_lane

    for cycle in range(load_e, compare - 2):
        for lane in range(frame.lanes):
            hold = range(cycle + 3, compare)
            if frame.free(cycle, lane) and not frame.acc_writes(lane) & set(hold):
                frame.place(cycle, lane, Issue("square", flag=int(cycle == load_e)), "pass")
                frame.square_lane = lane
                frame.events[compare].add("compare")
                return compare, {lane: set(hold)}
    raise RuntimeError("no slot for E*E")


# TAIL: Y*E, theta, and the fifteen H and H*Y pairs
def schedule_tail(frame, gain_ready, load_w, hold, rng):
    y_cycle = load_w + 4
    # H is shifted by the reciprocal's exponent, which is registered at the
    # end of cycle load_w + 1 and so reaches an H issued at load_w or later.
    pair_ready = {pair: max(gain_ready[pair[0]] + 1, gain_ready[pair[1]] + 1, load_w)
                  for pair in ENTRIES}
    pairs = sorted(ENTRIES, key=lambda pair: pair_ready[pair])
    pending = {lane: [] for lane in range(frame.lanes)}
    acc_writes = {lane: frame.acc_writes(lane) for lane in range(frame.lanes)}
    step_cycle = None
    theta_cycles = []
    update_cycles = []

    def place_update(cycle, lane, pair, kind):
        if cycle < y_cycle or cycle + 2 >= FRAME_LIMIT or not frame.free(cycle, lane):
            return False
        frame.place(cycle, lane, Issue(kind, flag=int(cycle == y_cycle)),
                    "update", entry(*pair))
        update_cycles.append(cycle)
        return True

    start = min(pair_ready.values())
    for cycle in range(start, FRAME_LIMIT - 4):
        for lane in rng.sample(range(frame.lanes), frame.lanes):
            if not frame.free(cycle, lane):
                continue
            options = []
            waiting = [item for item in pending[lane] if item[2] is None]
            if waiting and cycle >= max(waiting[0][0] + 3, y_cycle):
                options.append(("update_acc", 8))
            if step_cycle is None and cycle >= y_cycle:
                options.append(("step", 6))
            if step_cycle is not None and cycle >= step_cycle + 3 and len(theta_cycles) < 5:
                options.append(("theta", 4))
            if pairs and cycle >= pair_ready[pairs[0]]:
                if cycle + 2 >= y_cycle and frame.free(cycle + 2, lane):
                    options.append(("outer_prod", 5))
                if cycle + 2 not in hold.get(lane, ()):
                    options.append(("outer_acc", 5))
            options.append(("idle", 1))
            choice = rng.choices([o for o, _ in options], [w for _, w in options])[0]

            if choice == "update_acc":
                item = waiting[0]
                if place_update(cycle, lane, item[1], "update_acc"):
                    item[2] = cycle
            elif choice == "step":
                frame.place(cycle, lane, Issue("step", flag=int(cycle == y_cycle)), "step")
                step_cycle = cycle
            elif choice == "theta":
                index = len(theta_cycles)
                frame.place(cycle, lane, Issue("theta", row=index), "theta", index)
                theta_cycles.append(cycle)
            elif choice == "outer_prod":
                pair = pairs.pop(0)
                frame.place(cycle, lane, Issue("outer", row=pair[0], col=pair[1]))
                place_update(cycle + 2, lane, pair, "update_prod")
            elif choice == "outer_acc":
                # The write lands at cycle + 2, so the H waiting in the
                # accumulator must be consumed by then.
                for item in waiting:
                    slots = [c for c in (cycle + 1, cycle + 2)
                             if c >= max(item[0] + 3, y_cycle) and frame.free(c, lane)]
                    if not slots:
                        break
                    place_update(slots[0], lane, item[1], "update_acc")
                    item[2] = slots[0]
                else:
                    pair = pairs.pop(0)
                    frame.place(cycle, lane, Issue("outer", row=pair[0], col=pair[1]),
                                "hold")
                    pending[lane].append([cycle, pair, None])
                    acc_writes[lane].add(cycle + 2)

    if pairs or step_cycle is None or len(theta_cycles) < 5 or len(update_cycles) < 15:
        return None
    if any(item[2] is None for items in pending.values() for item in items):
        return None
    for lane, items in pending.items():
        writes = sorted(acc_writes[lane])
        for outer_cycle, _, update_cycle in items:
            later = [w for w in writes if w > outer_cycle + 2]
            if later and later[0] < update_cycle:
                return None
    return y_cycle, step_cycle, theta_cycles, update_cycles


def finish_frame(frame, compare, load_w, tail):
    y_cycle, step_cycle, theta_cycles, update_cycles = tail
    header = max([compare + 1] + [cycle + 2 - index for index, cycle in enumerate(theta_cycles)])
    snapshot = max(theta_cycles) + 3
    length = max(header + 6, max(update_cycles) + 3, snapshot + 1)
    if length > FRAME_LIMIT:
        return None

    events = frame.events
    events[load_w + 1].add("recip_seed")
    events[load_w + 2].add("recip_product")
    events[load_w + 3].add("recip_refine")
    events[y_cycle].add("load_refined")

    for word in range(6):
        events[header + word].add("write_valid")
        frame.write_word[header + word] = word
    events[snapshot].add("snapshot_load")
    events[length - 1].add("frame_last")
    frame.accept_length = length
    frame.reject_length = compare + 1
    return (length, max(update_cycles) + 2, snapshot)


# The head of the frame is fixed by its dependencies. The tail is placed by
# a randomized greedy search with a fixed seed, so the table is reproducible,
# and the shortest frame found is kept.
def build(lanes):
    rng = random.Random(SEARCH_SEED)
    base = Frame(lanes)
    gain_ready, gain_lane = schedule_gain(base)
    load_e, load_w = schedule_sums(base, gain_ready, gain_lane)
    compare, hold = schedule_test(base, load_e, load_w)
    best = None
    for _ in range(SEARCH_TRIALS):
        frame = base.copy()
        tail = schedule_tail(frame, gain_ready, load_w, hold, rng)
        if tail is None:
            continue
        score = finish_frame(frame, compare, load_w, tail)
        if score is None:
            continue
        if best is None or score < best[0]:
            best = (score, frame)
    assert best is not None, lanes
    return best[1]


# OUTPUT
def bits(lanes, members):
    return f"{lanes}'b" + "".join("1" if lane in members else "0" for lane in reversed(range(lanes)))


def one_hot(lanes, chosen, size):
    parts = []
    for lane in reversed(range(lanes)):
        value = chosen.get(lane)
        parts.append(f"{size}'b" + "".join("1" if value == k else "0" for k in reversed(range(size))))
    return "{" + ", ".join(parts) + "}"


ROW_USERS = ("error", "quad", "outer", "theta")
FLAG_USERS = {
    "issue_scale": ("gain",),                                     # P' instead of P
    "issue_error_now": ("square",),                               # E before its register
    "issue_weight_now": ("bound",),                               # W before its register
    "issue_refined_now": ("update_acc", "update_prod", "step"),   # Y1 before its register
}
COL_USERS = ("gain", "error", "quad", "outer")


def row_fields(frame, cycle):
    lanes = frame.lanes
    fields = {}
    issues = {lane: frame.issue.get((cycle, lane)) for lane in range(lanes)}
    for op in ISSUE_OPS:
        members = {lane for lane, item in issues.items() if item and item.op == op}
        if members:
            fields[f"issue_{op}"] = bits(lanes, members)
    # The flag is split by its users, so that each select is set only in
    # the rows that read it.
    for name, ops in FLAG_USERS.items():
        members = {lane for lane, item in issues.items() if item and item.flag and item.op in ops}
        if members:
            fields[name] = bits(lanes, members)
    owners = {lane for lane, item in issues.items()
              if item and ((item.op == "quad" and item.flag) or item.op == "update_prod")}
    if owners:
        fields["issue_own_result"] = bits(lanes, owners)
    entries = {lane: item.entry for lane, item in issues.items() if item and item.op == "gain"}
    rows = {lane: item.row for lane, item in issues.items() if item and item.op in ROW_USERS}
    cols = {lane: item.col for lane, item in issues.items() if item and item.op in COL_USERS}
    if entries:
        fields["issue_entry_select"] = one_hot(lanes, entries, 15)
    if rows:
        fields["issue_row_select"] = one_hot(lanes, rows, 5)
    if cols:
        fields["issue_col_select"] = one_hot(lanes, cols, 5)

    writers = {lane: frame.writeback[(cycle, lane)] for lane in range(lanes)
               if (cycle, lane) in frame.writeback}
    if writers:
        fields["writeback_select"] = one_hot(lanes, writers, 15)

    prepares = {lane: frame.prepare.get((cycle, lane)) for lane in range(lanes)}
    updates = {lane: item[1] for lane, item in prepares.items() if item and item[0] == "update"}
    thetas = {lane: item[1] for lane, item in prepares.items() if item and item[0] == "theta"}
    if updates:
        fields["prepare_update_select"] = one_hot(lanes, updates, 15)
    if thetas:
        fields["prepare_theta_select"] = one_hot(lanes, thetas, 5)

    finishes = {lane: frame.finish.get((cycle, lane)) for lane in range(lanes)}
    for op in FINISH_OPS:
        members = {lane for lane, item in finishes.items() if item and item[0] == op}
        if members:
            fields[f"finish_{op}"] = bits(lanes, members)
    for op, name, size in (("update", "finish_update_select", 15),
                           ("theta", "finish_theta_select", 5),
                           ("gain_last", "finish_gain_select", 5)):
        chosen = {lane: item[1] for lane, item in finishes.items() if item and item[0] == op}
        if chosen:
            fields[name] = one_hot(lanes, chosen, size)

    for event in EVENTS:
        if event in frame.events.get(cycle, ()):
            fields[event] = "1'b1"
    if cycle in frame.write_word:
        fields["write_select"] = "6'b" + "".join("1" if frame.write_word[cycle] == word else "0"
                                                 for word in reversed(range(6)))
    return fields


LANE_PORTS = ([(f"issue_{op}", 1) for op in ISSUE_OPS] + [(name, 1) for name in FLAG_USERS]
              + [("issue_own_result", 1), ("issue_entry_select", 15), ("issue_row_select", 5),
                 ("issue_col_select", 5), ("writeback_select", 15), ("prepare_update_select", 15),
                 ("prepare_theta_select", 5)]
              + [(f"finish_{op}", 1) for op in FINISH_OPS]
              + [("finish_update_select", 15), ("finish_theta_select", 5),
                 ("finish_gain_select", 5)])
GLOBAL_PORTS = [(event, 1) for event in EVENTS] + [("write_select", 6)]
LANE_NAMES = {name for name, _ in LANE_PORTS}

# Outputs with many loads come as several registered copies, each of which
# feeds one slice or one group of the engine's datapath.
COPIES = {
    "issue_error_now": 2,     # 16-bit halves of the operand picks
    "issue_weight_now": 2,
    "issue_refined_now": 2,
    "issue_own_result": 2,
    "issue_row_select": 2,    # G and THETA rows
    "issue_col_select": 2,    # G and PHI columns
    "finish_gain_add": 4,     # 16-bit slices of the accumulate stage
    "finish_gain_last": 4,
    "finish_hold": 4,
    "finish_update": 4,
    "finish_theta": 4,
    "finish_reduce": 3,       # 16-bit slices of the reduction rows
    "reduce_first": 3,
    "recip_product": 2,       # halves of the reciprocal's multiplicand
    "write_select": 2,        # halves of the result word
}


def dimensions(name, width, copies):
    text = "[LANES-1:0]" if name in LANE_NAMES else ""
    if copies > 1:
        text += f"[{copies - 1}:0]"
    if width > 1:
        text += f"[{width - 1}:0]"
    return text.ljust(22)


def register(name, copies):
    if name in LANE_NAMES:
        return f"{name}_q[{copies} * lane + copy]" if copies > 1 else f"{name}_q[lane]"
    return f"{name}_q[copy]" if copies > 1 else f"{name}_q"


def idle(name):
    return f"{name.upper()}_ROW0"


def late_row(name, fields, first, decision, taken_first):
    # One field of a row that a late decision turns back into row 0. Bits
    # that agree with row 0 stay constant, so the decision reaches only the
    # flops that differ.
    value = fields.get(name, "'0")
    back = idle(name) if name in first else "'0"
    if value == first.get(name, "'0"):
        return back
    if taken_first:
        return f"{decision} ? {back} : {value}"
    return f"{decision} ? {value} : {back}"


def render(frames):
    ports = LANE_PORTS + GLOBAL_PORTS
    names = [name for name, _ in ports]
    out = [
        "// Generated by scripts/gen_frame_table.py; do not edit.",
        "module rls_frame_table #(",
        "    parameter int LANES = 5",
        ") (",
        f"    input  logic {''.ljust(22)} clk,",
        f"    input  logic {''.ljust(22)} rst_n,",
        f"    input  logic {f'[{COUNT_BITS - 1}:0]'.ljust(22)} address,   // row of the next cycle if the frame goes on",
        f"    input  logic {''.ljust(22)} start,     // candidate taken in row 0",
        f"    input  logic {''.ljust(22)} stop,      // candidate rejected in the residual test",
    ]
    declarations = []
    for name, width in ports:
        declarations.append(f"    output logic {dimensions(name, width, COPIES.get(name, 1))} {name}")
    declarations.append(f"    output logic {'[2:0]'.ljust(22)} square_lane")
    declarations.append(f"    output logic {'[2:0]'.ljust(22)} bound_lane")
    out.append(",\n".join(declarations))
    out.append(");")
    out.append("")
    for name, width in ports:
        out.append(f"    logic {dimensions(name, width, 1)} {name}_next;")

    # REGISTERS
    out.append("")
    out.append("    // REGISTERS")
    out.append("    // Each lane and each copy has flops of its own. They are unpacked,")
    out.append("    // since synthesis folds equal bits of one vector register into one flop.")
    for name, width in ports:
        copies = COPIES.get(name, 1)
        packed = f"[{width - 1}:0]" if width > 1 else ""
        if name in LANE_NAMES:
            size = f" [LANES * {copies}]" if copies > 1 else " [LANES]"
        else:
            size = f" [{copies}]" if copies > 1 else ""
        out.append(f"    logic {packed.ljust(22)} {name}_q{size};")
    out.append("")
    out.append("    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane")
    for name, _ in LANE_PORTS:
        copies = COPIES.get(name, 1)
        if copies == 1:
            out.append(f"        assign {name}[lane] = {name}_q[lane];")
        else:
            out.append(f"        for (genvar copy = 0; copy < {copies}; copy++) begin : g_{name}")
            out.append(f"            assign {name}[lane][copy] = {register(name, copies)};")
            out.append("        end")
    out.append("    end")
    out.append("")
    for name, _ in GLOBAL_PORTS:
        copies = COPIES.get(name, 1)
        if copies == 1:
            out.append(f"    assign {name} = {name}_q;")
        else:
            out.append(f"    for (genvar copy = 0; copy < {copies}; copy++) begin : g_{name}")
            out.append(f"        assign {name}[copy] = {register(name, copies)};")
            out.append("    end")

    for frame in frames:
        first = row_fields(frame, 0)
        start_row = 1
        stop_row = frame.reject_length
        assert start_row < stop_row < frame.accept_length < FRAME_LIMIT
        out.append("")
        out.append(f"    // FRAME_ACCEPT = {frame.accept_length}, FRAME_REJECT = {frame.reject_length}")
        out.append(f"    if (LANES == {frame.lanes}) begin : g_lanes{frame.lanes}")
        # Row 0 is kept flat, since Icarus cannot read a packed array parameter.
        for name, width in ports:
            if name in first:
                size = f"[LANES*{width}-1:0]" if name in LANE_NAMES and width > 1 else dimensions(name, width, 1)
                out.append(f"        localparam logic {size.ljust(22)} {idle(name)} = {first[name]};")
        out.append("")
        out.append(f"        assign square_lane = 3'd{frame.square_lane};")
        out.append(f"        assign bound_lane  = 3'd{frame.bound_lane};")
        out.append("")
        out.append("        always_comb begin")
        for name in names:
            out.append(f"            {name}_next = '0;")
        out.append("            case (address)")
        for cycle in range(1, frame.accept_length):
            fields = row_fields(frame, cycle)
            if cycle in (start_row, stop_row):
                late = [name for name in names if name in fields or name in first]
                if cycle == start_row:
                    values = {name: late_row(name, fields, first, "start", False) for name in late}
                else:
                    values = {name: late_row(name, fields, first, "stop", True) for name in late}
                values = {name: value for name, value in values.items() if value != "'0"}
            else:
                values = fields
            if not values:
                continue
            out.append(f"                {COUNT_BITS}'d{cycle}: begin")
            out += [f"                    {name}_next = {value};" for name, value in values.items()]
            out.append("                end")
        out.append("                default: begin")
        out += [f"                    {name}_next = {idle(name)};" for name in names if name in first]
        out.append("                end")
        out.append("            endcase")
        out.append("        end")
        out.append("")
        # Idle cycles and the reset state hold row 0, the cycle in which a
        # candidate can be taken.
        for reset in (True, False):
            if reset:
                out.append("        (* keep *)")
                out.append("        always_ff @(posedge clk or negedge rst_n) begin")
                out.append("            if (!rst_n) begin")
            else:
                out.append("            end else begin")
            out.append("                for (int lane = 0; lane < LANES; lane++) begin")
            for name, width in LANE_PORTS:
                row0 = f"{idle(name)}[{width} * lane +: {width}]" if width > 1 else f"{idle(name)}[lane]"
                value = (row0 if name in first else "'0") if reset else f"{name}_next[lane]"
                copies = COPIES.get(name, 1)
                if copies == 1:
                    out.append(f"                    {register(name, copies)} <= {value};")
                else:
                    out.append(f"                    for (int copy = 0; copy < {copies}; copy++) begin")
                    out.append(f"                        {register(name, copies)} <= {value};")
                    out.append("                    end")
            out.append("                end")
            for name, _ in GLOBAL_PORTS:
                value = (idle(name) if name in first else "'0") if reset else f"{name}_next"
                copies = COPIES.get(name, 1)
                if copies == 1:
                    out.append(f"                {register(name, copies)} <= {value};")
                else:
                    out.append(f"                for (int copy = 0; copy < {copies}; copy++) begin")
                    out.append(f"                    {register(name, copies)} <= {value};")
                    out.append("                end")
        out.append("            end")
        out.append("        end")
        out.append("    end")
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def table(frame):
    labels = {"gain": "G {row},{col}", "error": "E {row}", "quad": "Q {row}",
              "square": "EE", "bound": "HW", "outer": "H {row},{col}", "step": "YE",
              "theta": "T {row}"}
    actions = {"reduce_first": None, "load_e": "E", "load_w": "W", "recip_seed": "seed",
               "recip_product": "M*Y0", "recip_refine": "Y0*~T", "load_refined": "Y1",
               "compare": "test", "snapshot_load": "snapshot"}
    header = ["cycle"] + [f"lane {lane}" for lane in range(frame.lanes)] + ["other units", "commits"]
    rows = []
    for cycle in range(frame.accept_length):
        cells = [str(cycle)]
        for lane in range(frame.lanes):
            item = frame.issue.get((cycle, lane))
            if item is None:
                cells.append("")
            elif item.op.startswith("update"):
                finish = frame.finish[(cycle + 2, lane)]
                pair = ENTRIES[finish[1]]
                cells.append(f"HY {pair[0]},{pair[1]}")
            else:
                cells.append(labels[item.op].format(row=item.row, col=item.col))
        other = []
        if any(op == "reduce" for (c, _), (op, _) in frame.finish.items() if c == cycle):
            other.append("sum")
        for event, text in actions.items():
            if text and event in frame.events.get(cycle, ()):
                other.append(text)
        if cycle in frame.write_word:
            word = frame.write_word[cycle]
            other.append("header" if word == 0 else f"word {word}")
        cells.append(", ".join(other))
        commits = []
        p_count = sum(1 for (c, _), (op, _) in frame.finish.items() if c == cycle and op == "update")
        if p_count:
            commits.append(f"P x{p_count}")
        thetas = sorted(index for (c, _), (op, index) in frame.finish.items()
                        if c == cycle and op == "theta")
        if thetas:
            commits.append("THETA " + ",".join(str(index) for index in thetas))
        cells.append(", ".join(commits))
        rows.append(cells)
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--table", type=int, choices=LANE_COUNTS)
    arguments = parser.parse_args()
    frames = [build(lanes) for lanes in LANE_COUNTS]
    arguments.output.write_text(render(frames))
    for frame in frames:
        print(f"LANES={frame.lanes} FRAME_ACCEPT={frame.accept_length} "
              f"FRAME_REJECT={frame.reject_length}")
        if arguments.table == frame.lanes:
            print(table(frame))


if __name__ == "__main__":
    main()
