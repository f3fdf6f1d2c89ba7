#!/usr/bin/env python3
"""Writes the combinational miter of tests/equiv/rtl_netlist.sh.

usage: gen_miter.py GOLD.json GATE.json OUT_FOLDER

Both designs are flat Yosys JSON of gate-level cells. Every register and every blackbox cell cuts the logic. Registers
are matched by name, blackboxes by instance name and cell type. Register outputs, blackbox outputs and ports are the
miter's inputs, shared by both designs. Each compared point gets one miter output (gold XOR gate):

  PO  an output port bit
  D   the next state of a matched register
  C   the clock pin of a matched register (the edge is compared here, not in the miter)
  BI  an input bit of a blackbox (macro, clock gate, clock mux cell)
  K   the next state of an RTL register that the netlist does not have, against the register or constant that stands
      for it (see find_ties)

Writes miter.aig (binary AIGER), miter.map (input and output names) and points.json (counts and the lists that the
report prints).
"""
import collections
import json
import os
import random
import re
import sys

TOP = 'akialoa_tsu'
GATES = {'$_AND_', '$_OR_', '$_XOR_', '$_XNOR_', '$_NAND_', '$_NOR_', '$_ANDNOT_', '$_ORNOT_', '$_NOT_', '$_BUF_',
         '$_MUX_'}
FLOPS = {'$_DFF_P_': 'posedge', '$_DFF_N_': 'negedge'}

# shift arrays that synthesis widened into fewer, wider words: (netlist name, word width, RTL words per netlist word)
WIDENED = [(r'^(u_peak\.lag_d)\[(\d+)\]\[(\d+)\]$', 9, 2),
           (r'^(u_correlator\.beam_d)\[0\]\[(\d+)\]$', 2, None),
           (r'^(u_correlator\.chip_valid_d)\[0\]\[(\d+)\]$', 4, None),
           (r'^(u_correlator\.offset_d)\[0\]\[(\d+)\]$', 5, None)]

SIM_WIDTH = 2048
MASK = (1 << SIM_WIDTH) - 1


def bit_name(name, info, index):
    width = len(info['bits'])
    offset = info.get('offset', 0)
    position = offset + width - 1 - index if info.get('upto', 0) else offset + index
    if width == 1 and offset == 0:
        return name
    return '%s[%d]' % (name, position)


def gate_register_name(name):
    name = re.sub(r'^\$flatten\\', '', name)
    name = re.sub(r'\$_[A-Z0-9_]+_\.IQN$', '', name)
    for pattern, width, ratio in WIDENED:
        found = re.match(pattern, name)
        if found and ratio:
            word, bit = int(found.group(2)), int(found.group(3))
            return '%s[%d][%d]' % (found.group(1), ratio * word + bit // width, bit % width)
        if found:
            bit = int(found.group(2))
            return '%s[%d][%d]' % (found.group(1), bit // width, bit % width)
    return name


class Design:
    def __init__(self, path, side):
        self.side = side
        module = json.load(open(path))['modules'][TOP]
        self.ports = module['ports']
        self.names = collections.defaultdict(list)
        for name, info in module['netnames'].items():
            for index, bit in enumerate(info['bits']):
                if isinstance(bit, int):
                    self.names[bit].append(bit_name(name, info, index))
        self.gates = []       # (type, output bit, input bits)
        self.flops = {}       # register name -> (D, C, Q, edge, inverted)
        self.boxes = {}       # instance -> (cell type, {port: (direction, bits)})
        self.unknown = []
        self.aliases = {}
        for cell_name, cell in module['cells'].items():
            kind = cell['type']
            pins = cell['connections']
            if kind in GATES:
                inputs = [pins[p][0] for p in ('A', 'B', 'S') if p in pins]
                self.gates.append((kind, pins['Y'][0], inputs))
            elif kind in FLOPS:
                self.add_flop(cell_name, kind, pins)
            elif not kind.startswith('$'):
                directions = cell.get('port_directions', {})
                if set(directions) != set(pins):
                    self.unknown.append('%s (%s, ports without direction)' % (cell_name, kind))
                self.boxes[cell_name] = (kind, {p: (directions.get(p), bits) for p, bits in pins.items()})
            else:
                self.unknown.append('%s (%s)' % (cell_name, kind))

    def add_flop(self, cell_name, kind, pins):
        q = pins['Q'][0]
        if self.side == 'gold':
            names = [n.replace('$memory\\', '', 1) for n in self.names[q] if not n.startswith('$') or
                     n.startswith('$memory\\')]
            # a register's output often has several names (a port of the module above, say); the deepest is kept
            # here and the rest serve to match
            names = sorted(names, key=lambda n: (n.count('$'), -n.count('.'), len(n), n)) or ['$' + cell_name]
            name = names[0]
            self.aliases[name] = names
            inverted = False
        else:
            # the Liberty model of DFFHQNx1 stores the inverse of D in IQN
            names = [n for n in self.names[q] if n.endswith('.IQN')]
            if not names:
                self.unknown.append('%s (flop without IQN)' % cell_name)
                return
            name = gate_register_name(names[0])
            inverted = True
        if name in self.flops:
            self.unknown.append('%s (second register named %s)' % (cell_name, name))
            return
        self.flops[name] = (pins['D'][0], pins['C'][0], q, FLOPS[kind], inverted)

    def order(self):
        """Gates in topological order; fails on a combinational loop."""
        driver = {}
        for index, gate in enumerate(self.gates):
            driver[gate[1]] = index
        state = [0] * len(self.gates)
        order = []
        for start in range(len(self.gates)):
            if state[start]:
                continue
            stack = [(start, 0)]
            state[start] = 1
            while stack:
                index, next_input = stack.pop()
                inputs = self.gates[index][2]
                while next_input < len(inputs):
                    source = driver.get(inputs[next_input])
                    next_input += 1
                    if source is None or state[source] == 2:
                        continue
                    if state[source] == 1:
                        raise SystemExit('combinational loop in %s through %s' %
                                         (self.side, self.names[self.gates[source][1]][:2]))
                    stack.append((index, next_input))
                    stack.append((source, 0))
                    state[source] = 1
                    break
                else:
                    state[index] = 2
                    order.append(index)
        self.sorted_gates = [self.gates[i] for i in order]
        self.driven = set(driver)

    def used_bits(self):
        used = set()
        for _, _, inputs in self.gates:
            used.update(b for b in inputs if isinstance(b, int))
        for d, c, _, _, _ in self.flops.values():
            used.update(b for b in (d, c) if isinstance(b, int))
        for _, pins in self.boxes.values():
            for direction, bits in pins.values():
                if direction == 'input':
                    used.update(b for b in bits if isinstance(b, int))
        for info in self.ports.values():
            if info['direction'] == 'output':
                used.update(b for b in info['bits'] if isinstance(b, int))
        return used


class Algebra:
    """Bit-parallel simulation on Python integers."""
    zero, one = 0, MASK

    def inverse(self, a):
        return a ^ MASK

    def conj(self, a, b):
        return a & b

    def disj(self, a, b):
        return a | b

    def xor(self, a, b):
        return a ^ b

    def mux(self, s, a, b):
        return (s & b) | (~s & a & MASK)


class Ternary(Algebra):
    """Bit-parallel simulation with unknowns: (value, known) pairs, value 0 where unknown."""
    zero, one = (0, MASK), (MASK, MASK)

    def inverse(self, a):
        return (a[1] & ~a[0], a[1])

    def conj(self, a, b):
        known = (a[1] & b[1]) | (a[1] & ~a[0]) | (b[1] & ~b[0])
        return (a[0] & b[0], known)

    def disj(self, a, b):
        return self.inverse(self.conj(self.inverse(a), self.inverse(b)))

    def xor(self, a, b):
        known = a[1] & b[1]
        return ((a[0] ^ b[0]) & known, known)

    def mux(self, s, a, b):
        return self.disj(self.conj(s, b), self.conj(self.inverse(s), a))


class Aig(Algebra):
    """And-inverter graph with structural hashing; literals are 2 * variable + inversion."""
    zero, one = 0, 1

    def __init__(self):
        self.inputs = 0
        self.ands = []
        self.table = {}
        self.free = []

    def new_input(self):
        self.inputs += 1
        self.free.append(self.inputs)
        return 2 * self.inputs

    def inverse(self, a):
        return a ^ 1

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        found = self.table.get(key)
        if found is None:
            found = 2 * (100000000 + len(self.ands))
            self.ands.append(key)
            self.table[key] = found
        return found

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def mux(self, s, a, b):
        return self.disj(self.conj(s, b), self.conj(s ^ 1, a))

    def write(self, path, outputs):
        # inputs come first in AIGER; and-nodes were numbered from a high base and move down behind the inputs
        base = 100000000
        count = len(self.ands)

        def renumber(literal):
            variable = literal >> 1
            if variable >= base:
                variable = variable - base + self.inputs + 1
            return 2 * variable + (literal & 1)

        with open(path, 'wb') as out:
            out.write(b'aig %d %d 0 %d %d\n' % (self.inputs + count, self.inputs, len(outputs), count))
            for literal in outputs:
                out.write(b'%d\n' % renumber(literal))
            chunks = bytearray()
            for index, (a, b) in enumerate(self.ands):
                lhs = 2 * (self.inputs + 1 + index)
                a, b = renumber(a), renumber(b)
                if a < b:
                    a, b = b, a
                for delta in (lhs - a, a - b):
                    while delta >= 0x80:
                        chunks.append((delta & 0x7f) | 0x80)
                        delta >>= 7
                    chunks.append(delta)
            out.write(bytes(chunks))


def evaluate(design, algebra, leaf):
    """Values of every bit of one design, given a function for its leaves."""
    value = {}

    def get(bit):
        if bit == '0':
            return algebra.zero
        if bit == '1':
            return algebra.one
        if bit in ('x', 'z'):
            return leaf(bit)
        found = value.get(bit)
        if found is None:
            found = value[bit] = leaf(bit)
        return found

    for kind, out, inputs in design.sorted_gates:
        a = get(inputs[0])
        b = get(inputs[1]) if len(inputs) > 1 else None
        if kind == '$_AND_':
            y = algebra.conj(a, b)
        elif kind == '$_OR_':
            y = algebra.disj(a, b)
        elif kind == '$_XOR_':
            y = algebra.xor(a, b)
        elif kind == '$_XNOR_':
            y = algebra.inverse(algebra.xor(a, b))
        elif kind == '$_NAND_':
            y = algebra.inverse(algebra.conj(a, b))
        elif kind == '$_NOR_':
            y = algebra.inverse(algebra.disj(a, b))
        elif kind == '$_ANDNOT_':
            y = algebra.conj(a, algebra.inverse(b))
        elif kind == '$_ORNOT_':
            y = algebra.disj(a, algebra.inverse(b))
        elif kind == '$_NOT_':
            y = algebra.inverse(a)
        elif kind == '$_BUF_':
            y = a
        else:
            y = algebra.mux(get(inputs[2]), a, b)
        value[out] = y
    return get


def rename_gold(gold, gate):
    """Gives each RTL register the name of its netlist register where one of its names matches."""
    renamed = {}
    for name, flop in gold.flops.items():
        hits = [n for n in gold.aliases[name] if n in gate.flops]
        renamed[hits[0] if hits else name] = flop
    gold.flops = renamed


class Miter:
    def __init__(self, gold, gate):
        self.gold, self.gate = gold, gate
        self.problems = []
        self.matched = sorted(set(gold.flops) & set(gate.flops))
        self.gold_only = sorted(set(gold.flops) - set(gate.flops))
        self.gate_only = sorted(set(gate.flops) - set(gold.flops))
        self.ties = {}
        for name in self.gate_only:
            self.problems.append('register only in the netlist: %s' % name)
        self.undriven = {'gold': 0, 'gate': 0}
        self.unknowns = {'gold': 0, 'gate': 0}

    def leaves(self, design, algebra, source, tied):
        """Leaf function for one design. source(name) gives the shared value of a named input."""
        gold = design.side == 'gold'
        register_of_q = {}
        for name, (_, _, q, _, inverted) in design.flops.items():
            register_of_q[q] = (name, inverted)
        box_output = {}
        for instance, (kind, pins) in design.boxes.items():
            for port, (direction, bits) in pins.items():
                if direction == 'output':
                    for index, bit in enumerate(bits):
                        box_output[bit] = 'BO:%s/%s[%d]' % (instance, port, index)
        port_input = {}
        for port, info in design.ports.items():
            if info['direction'] == 'input':
                for index, bit in enumerate(info['bits']):
                    port_input[bit] = 'PI:' + bit_name(port, info, index)
        side = design.side

        def leaf(bit):
            if bit in ('x', 'z'):
                # an X of the RTL is a free input of its own, so the netlist must match every value of it
                self.unknowns[side] += 1
                return source('X:%s:%d' % (side, self.unknowns[side])) if gold else algebra.zero
            if bit in register_of_q:
                name, inverted = register_of_q[bit]
                if gold and name in tied:
                    partner = tied[name]
                    if partner in ('0', '1'):
                        return algebra.one if partner == '1' else algebra.zero
                    return source('R:' + partner)
                if gold and name not in self.gate.flops:
                    return source('RG:' + name)
                value = source('R:' + name)
                return algebra.inverse(value) if inverted else value
            if bit in box_output:
                return source(box_output[bit])
            if bit in port_input:
                return source(port_input[bit])
            # a net that nothing drives reads 0 in the netlist and is free in the RTL
            self.undriven[side] += 1
            return source('U:%s:%d' % (side, bit)) if gold else algebra.zero

        return leaf

    def points(self, algebra, gold_get, gate_get):
        gold, gate = self.gold, self.gate
        points = collections.OrderedDict()

        def rtl_state(design, get, name):
            value = get(design.flops[name][0])
            return algebra.inverse(value) if design.flops[name][4] else value

        for port, info in sorted(gold.ports.items()):
            if info['direction'] != 'output':
                continue
            other = gate.ports.get(port)
            if other is None or len(other['bits']) != len(info['bits']):
                self.problems.append('output port %s differs in the netlist' % port)
                continue
            for index, bit in enumerate(info['bits']):
                points['PO:' + bit_name(port, info, index)] = (gold_get(bit), gate_get(other['bits'][index]))
        for name in self.matched:
            points['D:' + name] = (rtl_state(gold, gold_get, name), rtl_state(gate, gate_get, name))
            points['C:' + name] = (gold_get(gold.flops[name][1]), gate_get(gate.flops[name][1]))
        for instance in sorted(set(gold.boxes) | set(gate.boxes)):
            if instance not in gold.boxes or instance not in gate.boxes:
                self.problems.append('blackbox %s only in the %s' %
                                     (instance, 'RTL' if instance in gold.boxes else 'netlist'))
                continue
            kind, pins = gold.boxes[instance]
            other_kind, other_pins = gate.boxes[instance]
            if kind != other_kind:
                self.problems.append('blackbox %s is %s in the RTL and %s in the netlist' %
                                     (instance, kind, other_kind))
                continue
            for port, (direction, bits) in sorted(pins.items()):
                if direction != 'input':
                    continue
                other_bits = other_pins.get(port, (None, []))[1]
                if len(other_bits) != len(bits):
                    self.problems.append('blackbox %s port %s differs in width' % (instance, port))
                    continue
                for index, bit in enumerate(bits):
                    points['BI:%s/%s[%d]' % (instance, port, index)] = (gold_get(bit), gate_get(other_bits[index]))
        for name, partner in sorted(self.ties.items()):
            if partner in ('0', '1'):
                expected = algebra.one if partner == '1' else algebra.zero
            else:
                expected = rtl_state(gate, gate_get, partner)
            points['K:' + name] = (gold_get(gold.flops[name][0]), expected)
        return points


def find_ties(miter):
    """RTL-only registers that simulation shows to be a constant or a copy of a netlist register.

    A tie is only a candidate here. The miter compares each tied register's next state (point K) with the constant or
    with its partner's next state while all ties hold, which proves the ties together by induction. Candidates come
    from a simulation in which the untied registers are unknown, so a register that holds its own value (a constant
    loaded under an enable, say) is found too, and every round drops the candidates that a two-valued simulation
    with all ties in place refutes.
    """
    gold, gate = miter.gold, miter.gate
    generator = random.Random(1)
    shared = {}

    def random_value(name):
        found = shared.get(name)
        if found is None:
            found = shared[name] = generator.getrandbits(SIM_WIDTH)
        return found

    algebra = Algebra()
    gate_get = evaluate(gate, algebra, miter.leaves(gate, algebra, random_value, {}))
    gate_next = {}
    for name in miter.matched:
        d, c, _, _, inverted = gate.flops[name]
        gate_next[name] = (gate_get(d) ^ (MASK if inverted else 0), gate_get(c))

    ternary = Ternary()

    def ternary_value(name):
        if name.startswith('RG:'):
            return (0, 0)
        if name.startswith(('X:', 'U:')):
            return (generator.getrandbits(SIM_WIDTH), MASK)
        return (random_value(name), MASK)

    # inputs mostly 0 or mostly 1 as well, so that a wide condition (a load enable, say) comes true in some patterns
    def biased(name):
        words = [generator.getrandbits(SIM_WIDTH) for _ in range(3)]
        half = SIM_WIDTH // 2
        low = (words[0] & words[1] & words[2]) & ((1 << half) - 1)
        high = (words[0] | words[1] | words[2]) & (MASK ^ ((1 << half) - 1))
        return low | high

    def refuted(ties):
        wrong = set()
        for values in (random_value, biased):
            shared_biased = {}

            def source(name):
                if values is random_value:
                    return random_value(name)
                if name not in shared_biased:
                    shared_biased[name] = biased(name)
                return shared_biased[name]

            gate_side = gate_next
            if values is biased:
                gate_get = evaluate(gate, algebra, miter.leaves(gate, algebra, source, {}))
                gate_side = {}
                for partner in set(ties.values()) - {'0', '1'}:
                    d, c, _, _, inverted = gate.flops[partner]
                    gate_side[partner] = (gate_get(d) ^ (MASK if inverted else 0), gate_get(c))
            gold_get = evaluate(gold, algebra, miter.leaves(gold, algebra, source, ties))
            for name, partner in ties.items():
                d, c, _, _, _ = gold.flops[name]
                if partner in ('0', '1'):
                    if gold_get(d) != (MASK if partner == '1' else 0):
                        wrong.add(name)
                elif (gold_get(d), gold_get(c)) != gate_side[partner]:
                    wrong.add(name)
        return wrong

    ties = {}
    rejected = set()
    for round_number in range(1, 21):
        gold_get = evaluate(gold, ternary, miter.leaves(gold, ternary, ternary_value, ties))
        added = 0
        for name in miter.gold_only:
            if name in ties:
                continue
            d, c, _, _, _ = gold.flops[name]
            value, known = gold_get(d)
            clock = gold_get(c)
            if bin(known).count('1') < SIM_WIDTH // 8 or clock[1] != MASK:
                continue
            if value & known == 0:
                partners = ['0']
            elif value & known == known:
                partners = ['1']
            else:
                partners = [p for p, (d_gate, c_gate) in gate_next.items()
                            if c_gate == clock[0] and (d_gate ^ value) & known == 0]
            partners = [p for p in partners if (name, p) not in rejected]
            if partners:
                ties[name] = partners[0]
                added += 1
        while True:
            wrong = refuted(ties)
            if not wrong:
                break
            for name in wrong:
                rejected.add((name, ties.pop(name)))
        if not added:
            break
    else:
        raise SystemExit('register ties did not settle in 20 rounds of simulation')

    # registers that keep their value only together (a base and the count loaded from it, say): each of the rest is
    # assumed equal to a netlist bit of its own vector, nearest first, then to 0, then to 1, and the refuted ones are
    # dropped until the rest stand
    def siblings(name):
        found = re.match(r'^(.*)\[(\d+)\]$', name)
        if not found:
            return []
        near = [p for p in miter.matched if p.startswith(found.group(1) + '[') and
                re.fullmatch(r'\d+', p[len(found.group(1)) + 1:-1])]
        return sorted(near, key=lambda p: abs(int(p[len(found.group(1)) + 1:-1]) - int(found.group(2))))

    nearest = {n: siblings(n)[:4] for n in miter.gold_only if n not in ties}
    trials = [{n: near[k] for n, near in nearest.items() if len(near) > k} for k in range(4)]
    for constant in '01':
        trials.append({n: constant for n in nearest})
    for candidates in trials:
        trial = dict(ties)
        trial.update({n: p for n, p in candidates.items() if n not in ties})
        while True:
            wrong = refuted(trial)
            if not wrong:
                break
            for name in wrong:
                del trial[name]
        ties = trial

    # a register that passes both as a constant and as a copy of a netlist register of its vector is taken as the copy,
    # because synthesis kept that register for it and the proof leaves the netlist register free
    for k in range(4):
        switched = {n for n, p in ties.items() if p in '01' and len(nearest.get(n, [])) > k}
        trial = dict(ties)
        trial.update({n: nearest[n][k] for n in switched})
        while switched:
            wrong = refuted(trial)
            if not wrong:
                break
            back = wrong & switched or set(switched)
            for name in back:
                trial[name] = ties[name]
            switched -= back
        ties = trial
    return ties, round_number


def main():
    gold = Design(sys.argv[1], 'gold')
    gate = Design(sys.argv[2], 'gate')
    folder = sys.argv[3]
    for design in (gold, gate):
        if design.unknown:
            raise SystemExit('%s: cells the miter cannot take: %s' % (design.side, design.unknown[:10]))
        design.order()
    rename_gold(gold, gate)
    miter = Miter(gold, gate)

    # clock edges
    for name in miter.matched:
        if gold.flops[name][3] != gate.flops[name][3]:
            miter.problems.append('register %s: %s in the RTL, %s in the netlist' %
                                  (name, gold.flops[name][3], gate.flops[name][3]))

    miter.ties, rounds = find_ties(miter)

    aig = Aig()
    input_names = []
    index_of = {}

    def source(name):
        found = index_of.get(name)
        if found is None:
            found = index_of[name] = aig.new_input()
            input_names.append(name)
        return found

    miter.undriven = {'gold': 0, 'gate': 0}
    miter.unknowns = {'gold': 0, 'gate': 0}
    gold_get = evaluate(gold, aig, miter.leaves(gold, aig, source, miter.ties))
    gate_get = evaluate(gate, aig, miter.leaves(gate, aig, source, {}))
    points = miter.points(aig, gold_get, gate_get)
    names = list(points)
    outputs = [aig.xor(*points[n]) for n in names]
    aig.write(os.path.join(folder, 'miter.aig'), outputs)
    with open(os.path.join(folder, 'miter.map'), 'w') as out:
        for index, name in enumerate(input_names):
            out.write('input %d %s\n' % (index, name))
        for index, name in enumerate(names):
            out.write('output %d %s\n' % (index, name))

    free = [n for n in miter.gold_only if n not in miter.ties]
    kinds = collections.Counter(n.split(':')[0] for n in names)
    summary = {
        'registers_rtl': len(gold.flops), 'registers_netlist': len(gate.flops), 'matched': len(miter.matched),
        'constants': sorted(n for n, p in miter.ties.items() if p in ('0', '1')),
        'copies': {n: p for n, p in sorted(miter.ties.items()) if p not in ('0', '1')},
        'free': free, 'tie_rounds': rounds, 'points': dict(kinds), 'problems': miter.problems,
        'rtl_unknown_bits': miter.unknowns['gold'], 'rtl_undriven_bits': miter.undriven['gold'],
        'netlist_unknown_bits': miter.unknowns['gate'], 'netlist_undriven_bits': miter.undriven['gate'],
        'inputs': len(input_names), 'and_nodes': len(aig.ands),
        'statically_equal': sum(1 for n in names if points[n][0] == points[n][1]),
    }
    json.dump(summary, open(os.path.join(folder, 'points.json'), 'w'), indent=1)
    print('miter: %d inputs, %d outputs, %d and-nodes; registers %d RTL, %d netlist, %d matched, %d constant, '
          '%d copies, %d free; %d problems' %
          (len(input_names), len(names), len(aig.ands), len(gold.flops), len(gate.flops), len(miter.matched),
           len(summary['constants']), len(summary['copies']), len(free), len(miter.problems)))


main()
