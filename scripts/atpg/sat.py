"""Satisfiability test generation for single stuck-at faults of the test-mode model."""

from pysat.solvers import Solver

from model import CONST0, CONST1, LOGIC, PI, PPI, UNKNOWN

_primes = {}


def primes(table, k):
    key = (table, k)
    if key in _primes:
        return _primes[key]
    rows = 1 << k
    implicants = []
    for care in range(rows):
        subset = care
        while True:
            if all((table >> row) & 1 for row in range(rows) if row & care == subset):
                implicants.append((care, subset))
            if subset == 0:
                break
            subset = (subset - 1) & care
    implicants = list(dict.fromkeys(implicants))
    result = [a for a in implicants
              if not any(b != a and (b[0] & a[0]) == b[0] and (a[1] & b[0]) == b[1] for b in implicants)]
    _primes[key] = result
    return result


class Context:
    """What every fault's encoding shares: the model and its fanouts."""

    def __init__(self, model, macro_observed):
        self.kind = [g[0] for g in model.gates]
        self.inputs = [g[1] for g in model.gates]
        self.table = [g[2] for g in model.gates]
        self.fanouts = [[] for _ in model.gates]
        for g, ins in enumerate(self.inputs):
            for i in set(ins):
                self.fanouts[i].append(g)
        self.pi_index = {g: i for i, (g, _) in enumerate(model.pis)}
        self.pi_names = [name for _, name in model.pis]
        self.ppi_index = {g: i for i, g in enumerate(model.ppis)}
        self.po = set(g for g, _ in model.pos)
        self.ppo = set(model.ppos)
        self.macro = set(model.macro_inputs)
        self.capture_clock = model.capture_clock
        self.constraints = model.pi_constraints
        # gates an unknown can reach
        reach = [False] * len(model.gates)
        for g, kind in enumerate(self.kind):
            if kind == UNKNOWN:
                reach[g] = True
            elif kind == LOGIC and any(reach[i] for i in self.inputs[g]):
                reach[g] = True
        self.x_reach = reach
        self.macro_observed = macro_observed
        self.control = [g for g, name in model.pis if name in ("rst_n", "aresetn", "scan_en")]
        self.control.append(model.capture_clock)


class Encoder:
    def __init__(self):
        self.clauses = []
        self.count = 0
        self.true = self.new()
        self.clauses.append([self.true])

    def new(self):
        self.count += 1
        return self.count


def generate(context, targets, value, free_unknowns, conflict_budget):
    """Return ('test', cube) / ('unsat', None) / ('aborted', None)."""
    c = context
    sites = {}
    for gate, pin in targets:
        sites.setdefault(gate, []).append(pin)

    # the fault's forward cone and what it reaches
    forward = set()
    stack = list(sites)
    while stack:
        g = stack.pop()
        if g in forward:
            continue
        forward.add(g)
        stack.extend(c.fanouts[g])
    observed = [g for g in forward if g in c.ppo or g in c.po or (free_unknowns and g in c.macro)]
    if not observed:
        return "unsat", None
    # the good circuit: fanin of the cone
    needed = set()
    stack = list(forward) + list(c.control)
    while stack:
        g = stack.pop()
        if g in needed:
            continue
        needed.add(g)
        stack.extend(c.inputs[g])
    order = sorted(needed)

    e = Encoder()
    dual = (lambda g: False) if free_unknowns else (lambda g: c.x_reach[g])
    good = {}

    def literal(rails, g, bit):
        """Literal for 'gate g known to be bit'."""
        r = rails[g]
        if isinstance(r, tuple):
            return r[1] if bit else r[0]
        return r if bit else -r

    def encode(rails, g, input_rails, stuck):
        kind = c.kind[g]
        if kind in (PI, PPI) or (kind == UNKNOWN and free_unknowns):
            return e.new()
        if kind == CONST0:
            return -e.true
        if kind == CONST1:
            return e.true
        if kind == UNKNOWN:
            return (-e.true, -e.true)
        ins = c.inputs[g]
        k = len(ins)

        def lit(i, bit):
            if i in stuck:
                return e.true if bit == stuck[i] else -e.true
            return literal(input_rails, ins[i], bit)

        on = primes(c.table[g], k)
        off = primes(~c.table[g] & ((1 << (1 << k)) - 1), k)
        if not dual(g):
            out = e.new()
            for care, val in on:
                e.clauses.append([-lit(i, (val >> i) & 1) for i in range(k) if (care >> i) & 1] + [out])
            for care, val in off:
                e.clauses.append([-lit(i, (val >> i) & 1) for i in range(k) if (care >> i) & 1] + [-out])
            return out
        one, zero = e.new(), e.new()
        for rail, cubes in ((one, on), (zero, off)):
            terms = []
            for care, val in cubes:
                lits = [lit(i, (val >> i) & 1) for i in range(k) if (care >> i) & 1]
                term = e.new()
                for l in lits:
                    e.clauses.append([-term, l])
                e.clauses.append([-l for l in lits] + [term])
                terms.append(term)
            e.clauses.append([-rail] + terms)
            for term in terms:
                e.clauses.append([-term, rail])
        e.clauses.append([-one, -zero])
        return (zero, one)

    for g in order:
        good[g] = encode(good, g, good, {})
    faulty = dict(good)
    for g in sorted(forward):
        stuck = {pin: value for pin in sites.get(g, []) if pin >= 0}
        if -1 in sites.get(g, []):
            faulty[g] = e.true if value else -e.true
            if isinstance(good[g], tuple):
                faulty[g] = (-e.true, e.true) if value else (e.true, -e.true)
            continue
        faulty[g] = encode(faulty, g, faulty, stuck)

    # detection at an observed gate: known in both and different
    capture = good[c.capture_clock]
    detect = []
    for g in observed:
        d = e.new()
        g1, g0 = literal(good, g, 1), literal(good, g, 0)
        f1, f0 = literal(faulty, g, 1), literal(faulty, g, 0)
        a, b = e.new(), e.new()
        e.clauses += [[-a, g1], [-a, f0], [-b, g0], [-b, f1], [-d, a, b]]
        if g in c.po and g not in c.ppo and not (free_unknowns and g in c.macro):
            e.clauses.append([-d, capture])
        detect.append(d)
    e.clauses.append(detect)

    # tester constraints on the inputs
    for name, rule in c.constraints:
        gate = [g for g, i in c.pi_index.items() if c.pi_names[i] == name]
        if not gate or gate[0] not in good:
            continue
        v = good[gate[0]]
        if rule == "zero":
            e.clauses.append([-v])
        elif rule == "reset_when_stopped":
            pass
    resets = [good[g] for g, i in c.pi_index.items() if c.pi_names[i] in ("rst_n", "aresetn") and g in good]
    for r in resets:
        e.clauses.append([-capture, r])
    if resets:
        e.clauses.append([capture] + [-r for r in resets])

    with Solver(name="cadical153", bootstrap_with=e.clauses) as solver:
        if conflict_budget:
            solver.conf_budget(conflict_budget)
            status = solver.solve_limited()
        else:
            status = solver.solve()
        if status is None:
            return "aborted", None
        if not status:
            return "unsat", None
        model_values = set(l for l in solver.get_model() if l > 0)
    # only the fanin of one detecting output needs its values
    chosen = [g for g, d in zip(observed, detect) if d in model_values]
    cone = set()
    stack = [min(chosen, key=lambda g: len(c.inputs[g]))] + list(c.control)
    while stack:
        g = stack.pop()
        if g in cone:
            continue
        cone.add(g)
        stack.extend(c.inputs[g])
    cube = {}
    for g in sorted(cone & needed):
        if c.kind[g] == PI:
            cube[("pi", c.pi_index[g])] = 1 if good[g] in model_values else 0
        elif c.kind[g] == PPI:
            cube[("ppi", c.ppi_index[g])] = 1 if good[g] in model_values else 0
    cube[("pi", c.pi_index[c.capture_clock])] = 1 if capture in model_values else 0
    return "test", cube
