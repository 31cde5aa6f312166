import re, sys, gzip, glob, itertools, os

def parse(path):
    txt=open(path).read()
    cells={}
    for m in re.finditer(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*((?:\s*\.\w+\([^;]*?\)\s*,?)*)\s*\);', txt):
        typ, name, body = m.group(1), m.group(2), m.group(3)
        if typ in ('module','wire','input','output','assign'): continue
        pins=dict((p, n.strip()) for p,n in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body))
        cells[name]=(typ,pins)
    return cells


def lib_functions(paths):
    funcs = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        txt = opener(path, 'rt').read()
        for cm in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', txt):
            cell = cm.group(1)
            start = cm.end()
            nxt = txt.find('\n  cell (', start)
            body = txt[start: nxt if nxt > 0 else len(txt)]
            outs = {}
            for pm in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*?(?:\{[^{}]*\}[^{}]*?)*?)function\s*:\s*"([^"]+)"', body):
                outs[pm.group(1)] = pm.group(3)
            funcs[cell] = outs
    return funcs

def to_py(expr):
    e = expr.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    return e.strip()

class Graph:
    def __init__(self, netlist, funcs):
        self.cells = parse(netlist)
        self.funcs = funcs
        self.driver = {}
        self.loads = {}
        for name, (typ, pins) in self.cells.items():
            outs = funcs.get(typ, {})
            for pin, net in pins.items():
                if pin in outs:
                    self.driver[net] = (name, typ, pin)
                else:
                    self.loads.setdefault(net, []).append((name, typ, pin))
        self.compiled = {}
        text = open(netlist).read()
        self.ports = set()
        for kind, body in re.findall(r'\n\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);', text):
            for name in body.split(','):
                self.ports.add(name.strip())

    def combinational(self, net):
        d = self.driver.get(net)
        if d is None:
            return False
        f = self.funcs[d[1]][d[2]]
        return not re.search(r'\bI?QN?\b|IQ', f) and not d[1].startswith(('DFF', 'SDF', 'fake', 'TIE', 'DHL', 'DLL', 'ICG'))

    def support(self, net, limit=64):
        seen, cut, stack = set(), set(), [net]
        while stack:
            n = stack.pop()
            if n in seen:
                continue
            seen.add(n)
            if not self.combinational(n):
                cut.add(n)
                if len(cut) > limit:
                    return None
                continue
            name, typ, pin = self.driver[n]
            for p, m in self.cells[name][1].items():
                if p != pin:
                    stack.append(m)
        return cut

    def value(self, net, env, memo):
        if net in env:
            return env[net]
        if net in memo:
            return memo[net]
        if net in ("1'b0", "1'h0"):
            return False
        if net in ("1'b1", "1'h1"):
            return True
        name, typ, pin = self.driver[net]
        pins = self.cells[name][1]
        expr = self.funcs[typ][pin]
        key = (typ, pin)
        if key not in self.compiled:
            names = sorted(set(re.findall(r'[A-Za-z_]\w*', expr)))
            self.compiled[key] = (names, compile(to_py(expr), key[0], 'eval'))
        names, code = self.compiled[key]
        local = {n: self.value(pins[n], env, memo) for n in names}
        v = bool(eval(code, {}, local))
        memo[net] = v
        return v

    def fanout_cone(self, nets, depth):
        cone, frontier = set(), set(nets)
        for _ in range(depth):
            nxt = set()
            for n in frontier:
                for name, typ, pin in self.loads.get(n, []):
                    outs = self.funcs.get(typ, {})
                    for p, m in self.cells[name][1].items():
                        if p in outs and self.combinational(m) and m not in cone:
                            cone.add(m)
                            nxt.add(m)
            frontier = nxt
        return cone
