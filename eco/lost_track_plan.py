#!/usr/bin/env python3
"""Plans the lost-track ECO on the base revision's netlist.

The patched RTL is synthesized alone, and its netlist is compared with the
base netlist by simulation, register by register, with the flag track_lost
clear and set. The scaling step's shift is a wiring change inside each lane's
adder, P + (P >>> s): the plan keeps the base adders and puts a mux in front
of each input pin that reads P >>> 6, choosing P >>> 4 while the flag is set.
Where synthesis merged the sign extension and the saturation into shared
gates, no pin change is enough, and a few base nets hand their loads to a
copy of the patched netlist's logic. The counter and the flag are copied from
the patched netlist down to the nets that the base netlist already has.
"""
import argparse
import collections
import json
import multiprocessing
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import CellLibrary, Netlist, NetlistError, Simulator  # noqa: E402

OPERAND = re.compile(r"u_rls\.operand_a\[0\]\[(\d+)\]")
COVARIANCE = re.compile(r"u_rls\.g_cov\[(\d+)\]\.value\[(\d+)\]")
FLAG = "u_rls.track_lost"
DIAGONAL = re.compile(r"u_rls\.g_ceiling\[(\d+)\]\.diagonal\[(\d+)\]")
CEILING_BIT = 28
LANE_BITS = 32
ATTEMPTS = 10
COPY_SLACK = 20
FORGET = 6
FORGET_LOST = 4
SIGN = 31


class PlanError(Exception):
    pass


PLAN = None


def plan_lane(item):
    lane, inputs, attempt = item
    try:
        return lane, attempt, PLAN.lane_plan(lane, inputs, attempt)
    except PlanError as error:
        return lane, attempt, error


def log(text):
    print(text, flush=True)


def source_keys(sim):
    keys = {}
    for net in sim.sources:
        keys[sim.driver[net] if net in sim.driver else ("port", net)] = net
    return keys


def observations(sim, state, override=None):
    """Values at every register, macro and output pin."""
    override = override or {}
    library = sim.netlist.library.cells
    seen = {}
    for name, (master, pins) in sim.netlist.instances.items():
        cell = library.get(master)
        if cell is not None and not cell["sequential"]:
            continue
        for pin, net in pins.items():
            if cell is not None and pin in cell["outputs"]:
                continue
            net = sim.resolve(net)
            if cell is None and sim.driver.get(net) == (name, pin):
                continue
            seen[(name, pin)] = override.get((name, pin), state.get(net, 0))
    # the patched netlist has no scan chains, whose ends drive scan_out
    for port in sim.netlist.outputs:
        if not port.startswith("scan_out"):
            seen[("port", port)] = state.get(sim.resolve(port), 0)
    return seen


class Plan:
    def __init__(self, args):
        started = time.time()
        library = CellLibrary(args.liberty)
        self.base = Simulator(Netlist(args.base, library), args.width)
        self.patched = Simulator(Netlist(args.patched, library), args.width)
        self.library = library.cells
        self.mask = self.base.mask
        self.width = args.width
        log(f"netlists read in {time.time() - started:.0f} s: base {len(self.base.netlist.instances)} "
            f"instances, patched {len(self.patched.netlist.instances)}")

        base_keys = source_keys(self.base)
        patched_keys = source_keys(self.patched)
        self.common = sorted(set(base_keys) & set(patched_keys), key=repr)
        self.new_sources = sorted(set(patched_keys) - set(base_keys), key=repr)
        missing = sorted(set(base_keys) - set(patched_keys), key=repr)
        if missing:
            raise PlanError(f"{len(missing)} base sources have no patched twin, e.g. {missing[:3]}")
        self.flag_key = next((key for key in self.new_sources if key[0].startswith(FLAG + "$")), None)
        if self.flag_key is None:
            raise PlanError(f"no register {FLAG} in the patched netlist")
        log(f"sources: {len(self.common)} shared, new registers {[key[0] for key in self.new_sources]}")

        generator = random.Random(args.seed)
        self.values = {key: generator.getrandbits(self.width) for key in self.common}
        self.new_values = {key: generator.getrandbits(self.width) for key in self.new_sources}
        self.bias_covariance(generator)
        self.patched_keys = patched_keys

        def patched_run(flag):
            values = {patched_keys[key]: value for key, value in self.values.items()}
            for key, value in self.new_values.items():
                values[patched_keys[key]] = value
            if flag is not None:
                values[patched_keys[self.flag_key]] = self.mask if flag else 0
            return self.patched.run(values)

        self.patched_operands = self.operand_nets(self.patched)
        self.steer(generator, patched_run)
        self.base_state = self.base.run({base_keys[key]: value for key, value in self.values.items()})

        self.state_off = patched_run(0)
        self.state_on = patched_run(1)
        base_seen = observations(self.base, self.base_state)
        self.base_seen = base_seen
        off_seen = observations(self.patched, self.state_off)
        self.on_seen = observations(self.patched, self.state_on)
        differ_off = [key for key in off_seen if key in base_seen and off_seen[key] != base_seen[key]]
        if differ_off:
            raise PlanError(f"with {FLAG} clear the netlists differ at {len(differ_off)} pins, e.g. {differ_off[:3]}")
        self.changed = sorted(key for key in self.on_seen if key in base_seen and self.on_seen[key] != base_seen[key])
        strays = [key for key in self.changed if not OPERAND.match(key[0]) or key[1] != "D"]
        if strays:
            raise PlanError(f"{FLAG} reaches pins beyond the operand registers, e.g. {strays[:3]}")
        log(f"with {FLAG} clear no pin differs; with it set {len(self.changed)} operand register inputs differ")

        self.base_operands = self.operand_nets(self.base)
        self.base_operand_pins = {}
        for name, (master, pins) in self.base.netlist.instances.items():
            match = OPERAND.match(name)
            if match and "D" in pins and self.library.get(master, {}).get("sequential"):
                self.base_operand_pins[int(match.group(1))] = (name, "D")
        self.patched_operands = self.operand_nets(self.patched)
        self.signatures = collections.defaultdict(list)
        for net, value in self.base_state.items():
            if net in self.base.driver or net in self.base.sources:
                self.signatures[value].append(net)
        self.levels = self.logic_levels(self.base)

    def downstream(self, substitutions):
        """Nets behind the loads that change source, which a copy must not read, or it closes a loop."""
        found = set()
        for substitution in substitutions:
            for net in substitution["nets"]:
                for instance, _ in self.base.loads.get(net, []):
                    for cell in [instance] + self.base.fanout_cone(instance):
                        master, pins = self.base.netlist.instances[cell]
                        for pin in self.library.get(master, {}).get("outputs", {}):
                            if pin in pins:
                                found.add(self.base.resolve(pins[pin]))
        return found

    def logic_levels(self, sim):
        """Gates between each net and the registers, macros and inputs, buffers included."""
        levels = {net: 0 for net in sim.sources}
        for name in sorted((name for name in sim.netlist.instances if name in sim.rank), key=sim.rank.get):
            master, pins = sim.netlist.instances[name]
            cell = self.library.get(master)
            if cell is None or cell["sequential"]:
                continue
            level = 1 + max((levels.get(sim.resolve(pins[pin]), 0) for pin in cell["inputs"] if pin in pins),
                            default=0)
            for pin in cell["outputs"]:
                if pin in pins:
                    levels[sim.resolve(pins[pin])] = level
        return levels

    def bias_covariance(self, generator):
        """Half the samples hold every covariance entry within 2^26 of the 32-bit limits.

        Uniform values saturate the scaling in under 2 % of samples, too few
        to tell the saturation's pins apart. The steered samples (see steer)
        keep the diagonal entries below the ceiling."""
        entries = collections.defaultdict(dict)
        for key in self.values:
            match = COVARIANCE.match(key[0])
            if match and key[1] == "Q":
                entries[match.group(1)][int(match.group(2))] = key
        entries = {entry: bits for entry, bits in entries.items() if SIGN in bits}
        if not entries:
            raise PlanError("no covariance register found")
        mask = self.mask
        near = generator.getrandbits(self.width)
        self.plain_samples = mask ^ near
        for bits in entries.values():
            inverted_sign = self.values[bits[SIGN]] ^ mask
            for bit in range(26, SIGN):
                if bit in bits:
                    self.values[bits[bit]] = (self.values[bits[bit]] & ~near & mask) | (inverted_sign & near)
        log(f"covariance biased near its limits in {len(entries)} entries")

    def steer(self, generator, patched_run):
        """Half the samples get the register values that route the scaling into the operands.

        At random the scaled covariance reaches a lane's operand register in
        about one sample of a hundred. A register that is never at 1 (or 0)
        where it does is held at 0 (or 1) in the steered half, round by
        round, until that half is mostly active."""
        mask = self.mask
        steered = generator.getrandbits(self.width)
        held = {}
        protected = {key for key in self.values if COVARIANCE.match(key[0]) or DIAGONAL.match(key[0])}
        # diagonal entries stay below the ceiling there, or no candidate is scaled
        for key in protected:
            match = DIAGONAL.match(key[0])
            if match and int(match.group(2)) >= CEILING_BIT:
                self.values[key] &= ~steered & mask
        for round_ in range(8):
            off, on = patched_run(0), patched_run(1)
            active = {}
            for index, net in self.patched_operands.items():
                lane = index // LANE_BITS
                active[lane] = active.get(lane, 0) | (off.get(net, 0) ^ on.get(net, 0))
            counts = {lane: bin(value & steered).count("1") for lane, value in active.items()}
            log(f"steering round {round_}: active samples by lane {sorted(counts.items())} "
                f"of {bin(steered).count('1')}")
            if min(counts.values()) > bin(steered).count("1") // 2:
                break
            new = {}
            for key, value in self.values.items():
                if key in protected or key in held:
                    continue
                wanted = set()
                for lane, lane_active in active.items():
                    where = lane_active & steered
                    ones = bin(where & value).count("1")
                    zeros = bin(where & ~value & mask).count("1")
                    if ones + zeros < 16:
                        continue
                    if ones == 0:
                        wanted.add(0)
                    elif zeros == 0:
                        wanted.add(1)
                if len(wanted) == 1:
                    new[key] = wanted.pop()
            if not new:
                break
            for key, bit in new.items():
                held[key] = bit
                self.values[key] = (self.values[key] & ~steered & mask) | (steered if bit else 0)
        log(f"{len(held)} registers held in the steered samples")

    def operand_nets(self, sim):
        nets = {}
        for name, (master, pins) in sim.netlist.instances.items():
            match = OPERAND.match(name)
            if match and "D" in pins and self.library.get(master, {}).get("sequential"):
                nets[int(match.group(1))] = sim.resolve(pins["D"])
        if len(nets) % LANE_BITS:
            raise PlanError(f"{len(nets)} operand registers, not whole lanes")
        return nets

    # SENSITIVITY

    def lowest_bit(self, sim, state, override, cone, operands):
        """Most frequent lowest operand bit that an override changes."""
        changed = sim.rerun(state, cone, override)
        lowest = {}
        for index, net in operands.items():
            if net not in changed:
                continue
            difference = changed[net] ^ state.get(net, 0)
            while difference:
                sample = (difference & -difference).bit_length() - 1
                difference &= difference - 1
                if sample not in lowest or index < lowest[sample]:
                    lowest[sample] = index
        if not lowest:
            return None, 0
        index, count = collections.Counter(lowest.values()).most_common(1)[0]
        return index, count

    def pin_position(self, instance, pin):
        sim = self.base
        net = sim.resolve(sim.netlist.instances[instance][1][pin])
        cone = sim.fanout_cone(instance)
        return self.lowest_bit(sim, self.base_state, {(instance, pin): self.base_state.get(net, 0) ^ self.mask},
                               cone, self.base_operands)

    def net_position(self, net):
        sim = self.patched
        override = {}
        cone = set()
        for instance, pin in sim.loads.get(net, []):
            override[(instance, pin)] = self.state_on.get(net, 0) ^ self.mask
            cone.add(instance)
            cone.update(sim.fanout_cone(instance))
        cone = sorted((name for name in cone if name in sim.rank), key=sim.rank.get)
        return self.lowest_bit(sim, self.state_on, override, cone, self.patched_operands)

    # SCALING INPUTS

    def lane_inputs(self):
        """Values of P[k] for every lane, in one polarity, from the muxes of the patched netlist."""
        mask = self.mask
        trivial = {0, mask}
        links = collections.defaultdict(list)
        for net, driver in self.patched.driver.items():
            if net in self.patched.sources:
                continue
            off, on = self.state_off.get(net), self.state_on.get(net)
            if off == on or off in trivial or on in trivial or off == on ^ mask:
                continue
            if not (self.known(off) and self.known(on)):
                continue
            index, count = self.net_position(net)
            if index is None or count < 4:
                continue
            lane, position = divmod(index, LANE_BITS)
            if position > SIGN - FORGET_LOST:
                continue
            links[lane].append((off, on))
        lanes = {}
        for lane, pairs in sorted(links.items()):
            lanes[lane] = self.chain(lane, pairs)
        if len(lanes) * LANE_BITS != len(self.base_operands):
            raise PlanError(f"scaling inputs found in {len(lanes)} lanes")
        return lanes

    def chain(self, lane, pairs):
        """P[k] feeds the mux for P[k - 2], and P[31] also the one for P[29].

        The longest chain of muxes runs from P[31] through P[30], P[28] and so
        on down to P[4], and the longest of the rest from P[29] down to P[5].
        Other nets whose halves are both base nets end in no chain. The odd
        chain's polarity against P[31] is settled with the sign's pins."""
        mask = self.mask
        edges = collections.defaultdict(dict)
        for off, on in pairs:
            start, end = min(off, off ^ mask), min(on, on ^ mask)
            edges[start][end] = (off != start) != (on != end)

        def longest_path(excluded):
            best = {}

            def visit(node, trail):
                if node in best:
                    return best[node]
                if node in trail:
                    raise PlanError(f"lane {lane}: the scaling muxes form a loop")
                path = [node]
                for successor in edges.get(node, {}):
                    if successor in excluded:
                        continue
                    candidate = [node] + visit(successor, trail | {node})
                    if len(candidate) > len(path):
                        path = candidate
                best[node] = path
                return path

            paths = [visit(node, frozenset()) for node in edges if node not in excluded]
            return max(paths, key=len, default=[])

        even = longest_path(set())
        odd = longest_path(set(even))
        if len(even) != (SIGN - FORGET_LOST) // 2 + 2 or len(odd) != (SIGN - 2 - FORGET_LOST - 1) // 2 + 1:
            raise PlanError(f"lane {lane}: mux chains of {len(even)} and {len(odd)} nets")
        values = {}
        for path, ks in ((even, [SIGN] + list(range(SIGN - 1, FORGET_LOST - 1, -2))),
                         (odd, list(range(SIGN - 2, FORGET_LOST, -2)))):
            flip = False
            for index, (node, k) in enumerate(zip(path, ks)):
                if index:
                    flip = flip != edges[path[index - 1]][node]
                values[k] = node ^ mask if flip else node
        if odd[0] in edges[even[0]]:
            if edges[even[0]][odd[0]] != (values[SIGN - 2] != odd[0]):
                for k in range(SIGN - 2, FORGET_LOST, -2):
                    values[k] ^= mask
        return values

    def known(self, value):
        return value in self.signatures or (value ^ self.mask) in self.signatures

    def readers(self, signature):
        """Logic pins that read P[k] or its complement, buffers and inverters passed through."""
        mask = self.mask
        both = {signature, signature ^ mask}
        found = []
        for value, inverted in ((signature, False), (signature ^ mask, True)):
            for net in self.signatures.get(value, []):
                for instance, pin in self.base.loads.get(net, []):
                    master, pins = self.base.netlist.instances[instance]
                    cell = self.library.get(master)
                    if cell is None or cell["sequential"]:
                        continue
                    outputs = [self.base.resolve(pins[out]) for out in cell["outputs"] if out in pins]
                    if outputs and all(self.base_state.get(out) in both for out in outputs):
                        continue
                    found.append((instance, pin, net, inverted))
        return found

    def scaling_rewires(self, lanes, jobs):
        """Pins that read P >>> 6 take P >>> 4, and nets of the top bits that no pin change can mend
        are taken over by the patched netlist's logic. Lanes are planned side by side."""
        global PLAN
        PLAN = self
        work = [(lane, inputs, attempt) for lane, inputs in sorted(lanes.items()) for attempt in range(ATTEMPTS)]
        if jobs > 1:
            with multiprocessing.get_context("fork").Pool(min(jobs, len(work))) as pool:
                results = pool.map(plan_lane, work)
        else:
            results = [plan_lane(item) for item in work]
        rewires, substitutions = [], []
        for lane in sorted(lanes):
            tried = [(attempt, result) for found, attempt, result in results if found == lane]
            good = [(attempt, result) for attempt, result in tried if not isinstance(result, PlanError)]
            for attempt, result in tried:
                log(f"attempt {attempt}: {result if isinstance(result, PlanError) else result[2]}")
            if not good:
                raise PlanError(f"lane {lane}: no attempt found a plan")
            # The shallowest copy wins among the attempts that copy at most COPY_SLACK cells more than
            # the smallest, since each level that a copy adds lengthens the scaling step's path.
            fewest = min(result[3][1] for _, result in good)
            near = [(attempt, result) for attempt, result in good if result[3][1] <= fewest + COPY_SLACK]
            attempt, (lane_rewires, lane_substitutions, message, _) = min(
                near, key=lambda item: (item[1][3], len(item[1][0]), item[0]))
            log(f"lane {lane}: attempt {attempt} taken")
            rewires.extend(lane_rewires)
            substitutions.extend(lane_substitutions)
        return rewires, substitutions

    def lane_plan(self, lane, inputs, attempt):
        """Pins first, each tried in turn (in an order of the attempt's own), then whole nets."""
        candidates = []
        for k in range(FORGET, SIGN + 1):
            for instance, pin, net, inverted in self.readers(inputs[k]):
                index, _ = self.pin_position(instance, pin)
                position = 2 * SIGN if index is None else index - lane * LANE_BITS
                pin_ = dict(lane=lane, instance=instance, pin=pin, net=net, inverted=inverted, shift6=k,
                            position=position)
                if k < SIGN:
                    options = [None, (k - 2, False)]
                    start = 1 if position < k else 0
                else:
                    options = [None, (SIGN - 2, False), (SIGN - 2, True), (SIGN - 1, False)]
                    start = 1 if position <= SIGN - FORGET else 3 if position == SIGN - FORGET + 1 else 0
                candidates.append((pin_, options, start))

        def build(choice):
            chosen = []
            for (pin_, options, _), option in zip(candidates, choice):
                if options[option] is not None:
                    shift4, flip = options[option]
                    chosen.append(dict(pin_, shift4=shift4, inverted=pin_["inverted"] != flip))
            return chosen

        # Even attempts choose the pins on the samples away from saturation,
        # where the gates that the sign and the saturation share do not blur
        # the count, odd ones on all samples.
        plain = self.plain_samples if attempt % 2 == 0 else None
        choice = [start for _, _, start in candidates]
        misses = self.lane_misses(lane, inputs, build(choice), [], plain)
        first = misses
        order = list(range(len(candidates)))
        if attempt > 1:
            random.Random(attempt).shuffle(order)
        improved = True
        while improved and misses:
            improved = False
            for index in order:
                options = candidates[index][1]
                for option in range(len(options)):
                    if option == choice[index]:
                        continue
                    trial = choice[:index] + [option] + choice[index + 1:]
                    count = self.lane_misses(lane, inputs, build(trial), [], plain)
                    if count < misses:
                        choice, misses, improved = trial, count, True
        lane_rewires = build(choice)
        misses = self.lane_misses(lane, inputs, lane_rewires, [])
        after_pins = misses
        lane_substitutions = self.substitutions(lane, inputs, lane_rewires) if misses else []
        misses = self.lane_misses(lane, inputs, lane_rewires, lane_substitutions)
        if misses:
            raise PlanError(f"lane {lane}: {misses} operand bits still differ")
        depth, cells = self.copy_cost(lane, inputs, lane_rewires, lane_substitutions)
        cost = (depth, cells)
        message = (f"lane {lane}: {len(lane_rewires)} of {len(candidates)} pins rewired, "
                   f"{len(lane_substitutions)} nets taken over with {cells} cells, {depth} levels deeper than "
                   f"the base; misses {first} at the start, "
                   f"{after_pins} after the pins, 0 at the end")
        return lane_rewires, lane_substitutions, message, cost

    def copy_cost(self, lane, inputs, rewires, substitutions):
        """Logic levels that the copies add to the nets they take over, and the patched cells that
        they copy, buffers aside.

        A copy ends at base nets, whose levels are those of the shallowest base net with the same
        values; it reads them on top of the levels of the copied gates. The deepest copy, less the
        level of the base net that it replaces, counts."""
        override = self.overrides({lane: inputs}, rewires, substitutions)
        changed = self.base.rerun(self.base_state, self.cone_of(override), override)
        mask = self.mask
        pairs = {}
        clear, set_ = {}, {}
        downstream = self.downstream(substitutions)
        for net, off in self.base_state.items():
            if net in downstream or not (net in self.base.driver or net in self.base.sources):
                continue
            on = changed.get(net, off)
            level = self.levels.get(net, 0)
            for pair in ((off, on), (off ^ mask, on ^ mask)):
                pairs[pair] = min(level, pairs.get(pair, level))
            clear[off] = min(level, clear.get(off, level))
            set_[on] = min(level, set_.get(on, level))
        copied = set()
        depths = {}

        def depth(net):
            net = self.patched.resolve(net)
            if net in depths:
                return depths[net]
            off, on = self.state_off.get(net), self.state_on.get(net)
            driver = self.patched.driver.get(net)
            if (off, on) in pairs:
                found = pairs[(off, on)]
            elif off in clear and on in set_:
                found = max(clear[off], set_[on]) + 1
            elif driver is None or net in self.patched.sources:
                found = 0
            else:
                master, pins = self.patched.netlist.instances[driver[0]]
                if not master.startswith("sg13g2_buf_"):
                    copied.add(driver[0])
                depths[net] = 0
                found = int(not master.startswith("sg13g2_buf_")) + max(
                    (depth(pins[pin]) for pin in self.library[master]["inputs"] if pin in pins), default=0)
            depths[net] = found
            return found

        deepest = 0
        for substitution in substitutions:
            added = depth(substitution["source"]) - max(self.levels.get(net, 0) for net in substitution["nets"])
            deepest = max(deepest, added)
        return deepest, len(copied)

    def overrides(self, lanes, rewires, substitutions=()):
        mask = self.mask
        override = {}
        for rewire in rewires:
            value = lanes[rewire["lane"]][rewire["shift4"]]
            override[(rewire["instance"], rewire["pin"])] = value ^ mask if rewire["inverted"] else value
        for substitution in substitutions:
            value = self.state_on[substitution["source"]]
            if substitution["inverted"]:
                value ^= mask
            for net in substitution["nets"]:
                for load in self.base.loads.get(net, []):
                    override[load] = value
        return override

    def cone_of(self, override):
        cone = set()
        for instance, _ in override:
            cone.add(instance)
            cone.update(self.base.fanout_cone(instance))
        return sorted((name for name in cone if name in self.base.rank), key=self.base.rank.get)

    def lane_misses(self, lane, inputs, rewires, substitutions, samples=None):
        override = self.overrides({lane: inputs}, rewires, substitutions)
        changed = self.base.rerun(self.base_state, self.cone_of(override), override)
        misses = 0
        for index in range(lane * LANE_BITS, (lane + 1) * LANE_BITS):
            net = self.base_operands[index]
            value = override.get(self.base_operand_pins[index], changed.get(net, self.base_state.get(net, 0)))
            target = self.state_on.get(self.patched_operands[index], 0)
            difference = value ^ target
            if samples is not None:
                difference &= samples
            misses += bin(difference).count("1")
        return misses

    def substitutions(self, lane, inputs, rewires):
        """Base nets whose loads take the patched netlist's value, where the pins alone fall short.

        Every patched net of the lane that depends on the flag and has a base
        twin with the flag clear is a candidate; the operand registers' inputs
        are among them, so all candidates together leave no miss. They are
        then dropped one by one, those nearest the registers first, as long as
        no miss comes back."""
        mask = self.mask
        by_value = collections.defaultdict(list)
        for net in set(self.region(lane, inputs)) | {self.base_operands[index] for index in
                                                      range(lane * LANE_BITS, (lane + 1) * LANE_BITS)}:
            by_value[self.base_state[net]].append(net)
        cone = set()
        stack = [self.patched_operands[index] for index in range(lane * LANE_BITS, (lane + 1) * LANE_BITS)]
        while stack:
            net = stack.pop()
            if net in cone:
                continue
            cone.add(net)
            driver = self.patched.driver.get(net)
            if driver is None or net in self.patched.sources:
                continue
            master, pins = self.patched.netlist.instances[driver[0]]
            for pin in self.library[master]["inputs"]:
                if pin in pins:
                    stack.append(self.patched.resolve(pins[pin]))
        candidates = []
        seen = set()
        for net in cone:
            off, on = self.state_off.get(net), self.state_on.get(net)
            if off == on or (off, on) in seen or net in self.patched.sources:
                continue
            for inverted, value in ((False, off), (True, off ^ mask)):
                if value in by_value:
                    seen.add((off, on))
                    driver = self.patched.driver[net][0]
                    candidates.append((self.patched.rank.get(driver, len(self.patched.rank)),
                                       dict(lane=lane, nets=sorted(by_value[value]), source=net, inverted=inverted)))
                    break
        # one patched net for each group of base twins, the one nearest the
        # registers first, with the others as alternatives
        candidates.sort(key=lambda item: -item[0])
        alternatives = collections.defaultdict(list)
        for _, candidate in candidates:
            alternatives[tuple(candidate["nets"])].append(candidate)
        chosen = [options[0] for options in alternatives.values()]
        misses = self.lane_misses(lane, inputs, rewires, chosen)
        if misses:
            raise PlanError(f"lane {lane}: {misses} misses with all {len(chosen)} candidate nets taken over")
        for options in sorted(alternatives.values(), key=lambda options: -self.patched.rank.get(
                self.patched.driver[options[0]["source"]][0], 0)):
            current = next((item for item in chosen if item in options), None)
            if current is None:
                continue
            rest = [item for item in chosen if item is not current]
            if self.lane_misses(lane, inputs, rewires, rest) == 0:
                chosen = rest
                continue
            for option in reversed(options[1:]):
                if self.lane_misses(lane, inputs, rewires, rest + [option]) == 0:
                    chosen = rest + [option]
                    break
        return chosen

    def region(self, lane, inputs):
        """Nets driven by the logic between a lane's P and its operand registers."""
        if not hasattr(self, "_regions"):
            self._regions = {}
        if lane not in self._regions:
            cells = set()
            for k in range(FORGET_LOST, SIGN + 1):
                for instance, _, _, _ in self.readers(inputs[k]):
                    cells.update(self.base.fanout_cone(instance))
            nets = set()
            for instance in cells:
                master, pins = self.base.netlist.instances[instance]
                for pin in self.library[master]["outputs"]:
                    if pin in pins:
                        nets.add(self.base.resolve(pins[pin]))
            self._regions[lane] = sorted(nets)
        return self._regions[lane]

    def verify(self, lanes, rewires, substitutions):
        """Base netlist with every change against the patched netlist with the flag set."""
        override = self.overrides(lanes, rewires, substitutions)
        state = self.base.run(self.base_state_sources(), override=override)
        seen = observations(self.base, state, override)
        differ = [key for key in seen if key in self.on_seen and seen[key] != self.on_seen[key]]
        if differ:
            raise PlanError(f"the changed base netlist still differs at {len(differ)} pins, e.g. {differ[:3]}")
        log(f"changed base netlist equals the patched netlist at all {len(seen)} pins with the flag set")
        return state

    def base_state_sources(self):
        keys = source_keys(self.base)
        return {keys[key]: value for key, value in self.values.items()}

    # COPIED LOGIC

    def connections(self, lanes, rewires, substitutions, changed_state):
        """Cells to copy from the patched netlist, and where each of their inputs comes from.

        A patched net is taken from the changed base netlist where a net there
        has its values both with the flag clear and with it set."""
        sys.setrecursionlimit(100000)
        mask = self.mask
        downstream = self.downstream(substitutions)
        twins = collections.defaultdict(list)
        for net, off in self.base_state.items():
            if (net in self.base.driver or net in self.base.sources) and net not in downstream:
                twins[(off, changed_state.get(net, off))].append(net)
        table = {}
        for pair, nets in twins.items():
            table[pair] = ["base"] + sorted(nets)[:20]
        for (off, on), nets in twins.items():
            table.setdefault((off ^ mask, on ^ mask), ["base_inverted"] + sorted(nets)[:20])
        # single values, for nets that a mux on the flag can form from two base nets
        clear_twins = collections.defaultdict(list)
        set_twins = collections.defaultdict(list)
        for (off, on), nets in twins.items():
            clear_twins[off].extend(nets)
            set_twins[on].extend(nets)
        muxes = {}
        for rewire in rewires:
            key = (rewire["lane"], rewire["shift6"], rewire["shift4"], rewire["inverted"])
            off = lanes[rewire["lane"]][rewire["shift6"]]
            on = lanes[rewire["lane"]][rewire["shift4"]]
            if rewire["inverted"]:
                off, on = off ^ mask, on ^ mask
            name = "lane{}_p{}_p{}{}".format(*key[:3], "_n" if key[3] else "")
            mux = muxes.setdefault(key, dict(name=name, lane=key[0], shift6=key[1], shift4=key[2],
                                             inverted=key[3], pins=[], off=off, on=on))
            mux["pins"].append([rewire["instance"], rewire["pin"], rewire["net"]])
        for mux in muxes.values():
            lost = table.get((mux["on"], mux["on"]))
            if lost is None:
                raise PlanError(f"no base net carries the s = 4 input of {mux['name']}")
            mux["lost"] = lost
            table[(mux["off"], mux["on"])] = ["mux", mux["name"]]
        table[(0, mask)] = ["flag"]
        table[(mask, 0)] = ["flag_inverted"]
        registers = {key[0] for key in self.new_sources}
        cells = {}
        references = {}

        def reference(net):
            net = self.patched.resolve(net)
            if net in references:
                return references[net]
            driver = self.patched.driver.get(net)
            off, on = self.state_off.get(net), self.state_on.get(net)
            if driver and driver[0] in registers and driver[0] != self.flag_key[0]:
                found = ["register", driver[0]]
            elif driver and driver[0] == self.flag_key[0]:
                found = ["flag"]
            elif net in ("1'b0", "1'h0") or (off, on) == (0, 0):
                found = ["constant", 0]
            elif net in ("1'b1", "1'h1") or (off, on) == (mask, mask):
                found = ["constant", 1]
            elif (off, on) in table:
                found = table[(off, on)]
            elif off in clear_twins and on in set_twins:
                found = ["select"] + sorted(clear_twins[off])[:20] + ["--"] + sorted(set_twins[on])[:20]
            elif driver is None or net in self.patched.sources:
                raise PlanError(f"patched net {net} has no driver to copy and no twin")
            elif self.patched.netlist.instances[driver[0]][0].startswith("sg13g2_buf_"):
                found = reference(self.patched.netlist.instances[driver[0]][1]["A"])
            else:
                instance = driver[0]
                master, pins = self.patched.netlist.instances[instance]
                cell = self.library[master]
                if cell["sequential"]:
                    raise PlanError(f"patched net {net} comes from register {instance} with no twin")
                found = ["copy", net]
                references[net] = found
                inputs = {pin: reference(pins[pin]) for pin in cell["inputs"] if pin in pins}
                cells[instance] = dict(name=instance, master=master, inputs=inputs,
                                       outputs={pin: self.patched.resolve(pins[pin]) for pin in cell["outputs"]
                                                if pin in pins})
            references[net] = found
            return found

        for substitution in substitutions:
            substitution["from"] = reference(substitution["source"])
        new_registers = []
        for name in sorted(registers):
            master, pins = self.patched.netlist.instances[name]
            inputs = {pin: (["clock"] if pin == "CLK" else reference(net)) for pin, net in pins.items()
                      if pin not in self.library[master]["outputs"]}
            new_registers.append(dict(name=name, master=master, inputs=inputs,
                                      output=self.patched.resolve(pins["Q"])))
        for mux in muxes.values():
            del mux["off"], mux["on"]
        return list(muxes.values()), list(cells.values()), new_registers

def positive(source):
    return ["base"] + source[1:]


# master -> (pins, output pin) for the duals below
GATES = {
    "sg13g2_nand2_1": (["A", "B"], "Y"), "sg13g2_nor2_1": (["A", "B"], "Y"),
    "sg13g2_and2_1": (["A", "B"], "X"), "sg13g2_or2_1": (["A", "B"], "X"),
    "sg13g2_xor2_1": (["A", "B"], "X"), "sg13g2_xnor2_1": (["A", "B"], "Y"),
}


def absorb_inverters(cells, substitutions, registers):
    """Folds inputs that need an inverter into the gate where the library has the dual."""
    replaced = {}
    kept = []
    folded = 0
    for cell in cells:
        master, inputs = cell["master"], cell["inputs"]
        inverted = [pin for pin, source in inputs.items() if source[0] == "base_inverted"]
        output_net = next(iter(cell["outputs"].values()))
        if master == "sg13g2_inv_1" and inverted:
            replaced[output_net] = positive(inputs["A"])
            folded += 1
            continue
        if master in GATES and inverted:
            a, b = inputs["A"], inputs["B"]
            both = len(inverted) == 2
            first = inverted[0]
            plain = "B" if first == "A" else "A"
            if master in ("sg13g2_xor2_1", "sg13g2_xnor2_1"):
                swap = len(inverted) % 2 == 1
                new_master = {"sg13g2_xor2_1": "sg13g2_xnor2_1", "sg13g2_xnor2_1": "sg13g2_xor2_1"}[master] \
                    if swap else master
                new_inputs = {"A": positive(a) if "A" in inverted else a, "B": positive(b) if "B" in inverted else b}
            elif both:
                new_master = {"sg13g2_nand2_1": "sg13g2_or2_1", "sg13g2_nor2_1": "sg13g2_and2_1",
                              "sg13g2_and2_1": "sg13g2_nor2_1", "sg13g2_or2_1": "sg13g2_nand2_1"}[master]
                new_inputs = {"A": positive(a), "B": positive(b)}
            elif master == "sg13g2_nand2_1":
                new_master, new_inputs = "sg13g2_nand2b_1", {"A_N": positive(inputs[first]), "B": inputs[plain]}
            elif master == "sg13g2_or2_1":
                new_master, new_inputs = "sg13g2_nand2b_1", {"A_N": inputs[plain], "B": positive(inputs[first])}
            elif master == "sg13g2_nor2_1":
                new_master, new_inputs = "sg13g2_nor2b_1", {"A": inputs[plain], "B_N": positive(inputs[first])}
            else:
                new_master, new_inputs = "sg13g2_nor2b_1", {"A": positive(inputs[first]), "B_N": inputs[plain]}
            output = {"sg13g2_nand2b_1": "Y", "sg13g2_nor2b_1": "Y"}.get(new_master) or \
                GATES.get(new_master, (None, None))[1]
            cell = dict(cell, master=new_master, inputs=new_inputs, outputs={output: output_net})
            folded += len(inverted)
        kept.append(cell)

    def mend(source):
        while source[0] == "copy" and source[1] in replaced:
            source = replaced[source[1]]
        return source

    for cell in kept:
        cell["inputs"] = {pin: mend(source) for pin, source in cell["inputs"].items()}
    for register in registers:
        register["inputs"] = {pin: mend(source) for pin, source in register["inputs"].items()}
    for substitution in substitutions:
        substitution["from"] = mend(substitution["from"])
    return kept, folded


def tcl_word(text):
    text = str(text)
    if any(character in text for character in "{}\\\n") or not text:
        raise PlanError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_plan(result):
    """One command a line; every name is a braced word, taken literally."""
    lines = ["# Written by eco/lost_track_plan.py"]
    for register in result["registers"]:
        inputs = " ".join(f"{tcl_word(pin)} {tcl_list(source)}" for pin, source in sorted(register["inputs"].items()))
        lines.append(f"eco_register {tcl_word(register['name'])} {tcl_word(register['master'])} "
                     f"{tcl_word(register['output'])} {{{inputs}}}")
    for cell in result["cells"]:
        inputs = " ".join(f"{tcl_word(pin)} {tcl_list(source)}" for pin, source in sorted(cell["inputs"].items()))
        outputs = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in sorted(cell["outputs"].items()))
        lines.append(f"eco_cell {tcl_word(cell['name'])} {tcl_word(cell['master'])} {{{inputs}}} {{{outputs}}}")
    for mux in result["muxes"]:
        pins = " ".join(tcl_list(pin) for pin in mux["pins"])
        lines.append(f"eco_mux {tcl_word(mux['name'])} {mux['lane']} {tcl_list(mux['lost'])} {{{pins}}}")
    for substitution in result["substitutions"]:
        lines.append(f"eco_substitute {tcl_list(substitution['nets'])} {tcl_list(substitution['from'])} "
                     f"{int(substitution['inverted'])}")
    for net, level in sorted(result["levels"].items()):
        lines.append(f"eco_level {tcl_word(net)} {level}")
    return "\n".join(lines) + "\n"


def check(args):
    """The edited database's netlist against the patched netlist, by simulation of both."""
    library = CellLibrary(args.liberty)
    edited = Simulator(Netlist(args.check, library), args.width)
    patched = Simulator(Netlist(args.patched, library), args.width)
    edited_keys, patched_keys = source_keys(edited), source_keys(patched)
    missing = sorted(set(patched_keys) - set(edited_keys), key=repr)
    if missing:
        raise PlanError(f"{len(missing)} patched sources are not in the edited netlist, e.g. {missing[:3]}")
    generator = random.Random(args.seed)
    steering = argparse.Namespace(mask=patched.mask, width=args.width, log=log)
    steering.values = {key: generator.getrandbits(args.width) for key in sorted(patched_keys, key=repr)}
    steering.patched_operands = Plan.operand_nets(argparse.Namespace(library=library.cells), patched)
    flag = next(key for key in patched_keys if key[0].startswith(FLAG + "$"))

    def patched_run(value):
        values = {patched_keys[key]: item for key, item in steering.values.items()}
        values[patched_keys[flag]] = steering.mask if value else 0
        return patched.run(values)

    Plan.steer(steering, generator, patched_run)
    values = steering.values
    edited_state = edited.run({edited_keys[key]: value for key, value in values.items()})
    patched_state = patched.run({patched_keys[key]: value for key, value in values.items()})
    # scan pins exist in the layout only, and scan_en is free here
    edited_seen = observations(edited, edited_state)
    patched_seen = observations(patched, patched_state)
    compared = [key for key in patched_seen if key in edited_seen]
    differ = [key for key in compared if edited_seen[key] != patched_seen[key]]
    if len(compared) < len(patched_seen):
        raise PlanError(f"{len(patched_seen) - len(compared)} patched pins have no twin in the edited netlist")
    if differ:
        raise PlanError(f"the edited netlist differs from the patched one at {len(differ)} of {len(compared)} pins, "
                        f"e.g. {differ[:3]}")
    log(f"edited netlist equals the patched netlist at all {len(compared)} register, macro and output pins "
        f"over {args.width} random samples")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", help="base revision netlist (from its final database)")
    parser.add_argument("--check", help="netlist of the edited database, checked against the patched one")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out")
    parser.add_argument("--tcl", help="the plan as Tcl commands for eco/lost_track_edit.tcl")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=5)
    args = parser.parse_args()
    if args.check:
        try:
            check(args)
        except (PlanError, NetlistError, OSError) as error:
            sys.exit(f"FAIL: {error}")
        return
    if not args.base or not args.out:
        parser.error("--base and --out are needed to plan")
    try:
        plan = Plan(args)
        lanes = plan.lane_inputs()
        rewires, substitutions = plan.scaling_rewires(lanes, args.jobs)
        changed_state = plan.verify(lanes, rewires, substitutions)
        muxes, cells, registers = plan.connections(lanes, rewires, substitutions, changed_state)
    except (PlanError, NetlistError, OSError) as error:
        sys.exit(f"FAIL: {error}")
    cells, folded = absorb_inverters(cells, substitutions, registers)
    log(f"{folded} inverted inputs folded into dual gates")
    levels = {}
    for item in cells + registers:
        for source in item["inputs"].values():
            if source[0] in ("base", "base_inverted", "select"):
                for net in source[1:]:
                    if net != "--":
                        levels[net] = plan.levels.get(net, 0)
    result = dict(muxes=muxes, substitutions=substitutions, cells=cells, registers=registers, levels=levels)
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    if args.tcl:
        try:
            Path(args.tcl).write_text(tcl_plan(result))
        except PlanError as error:
            sys.exit(f"FAIL: {error}")
    inverters = sum(1 for cell in cells for source in cell["inputs"].values() if source[0].endswith("_inverted"))
    log(f"plan: {len(muxes)} muxes for {len(rewires)} pins, {len(substitutions)} nets taken over, "
        f"{len(cells)} cells copied, {len(registers)} registers, {inverters} inputs that need an inverter")


if __name__ == "__main__":
    main()
