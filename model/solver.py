# ============================================================================
# solver.py : solver operation graph and its evaluation
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402

SIZE = 4

INPUTS = ["R00", "R11", "R22", "R33",
          "R10re", "R10im", "R20re", "R20im", "R30re", "R30im",
          "R21re", "R21im", "R31re", "R31im", "R32re", "R32im"]
CONSTANTS = {"C0_5": fp32.C0_5, "C1_5": fp32.C1_5}
OPS = ("fadd", "fmul", "fconv", "seed", "pivot")


def solver_outputs():
    names = ["Q00", "Q11", "Q22", "Q33"]
    for a, b in [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]:
        names += [f"Q{a}{b}re", f"Q{a}{b}im"]
    return names


# ----------------------------------------------------------------------------
# Graph construction
# ----------------------------------------------------------------------------

class _Builder:
    def __init__(self):
        self.ops = []
        self.defined = set(INPUTS) | {"DIAG"} | set(CONSTANTS)

    def emit(self, dst, op, a, b=None, neg_a=False, neg_b=False):
        assert op in OPS
        assert a in self.defined, a
        assert b is None or b in self.defined, b
        if dst is not None:
            assert dst not in self.defined, dst
            self.defined.add(dst)
        self.ops.append({"dst": dst, "op": op, "a": a, "b": b,
                         "neg_a": neg_a, "neg_b": neg_b})
        return dst

    def fadd(self, dst, a, b, neg_b=False):
        return self.emit(dst, "fadd", a, b, neg_b=neg_b)

    def fmul(self, dst, a, b, neg_b=False):
        return self.emit(dst, "fmul", a, b, neg_b=neg_b)


def solver_graph():
    g = _Builder()
    n = SIZE

    # loading
    for k in range(n):
        g.emit(f"R{k}{k}f", "fconv", f"R{k}{k}")
        g.fadd(f"A{k}{k}", f"R{k}{k}f", "DIAG")
    for i in range(n):
        for j in range(i):
            for part in ("re", "im"):
                g.emit(f"A{i}{j}{part}", "fconv", f"R{i}{j}{part}")

    # Cholesky factor
    for j in range(n):
        d = f"A{j}{j}"
        for k in range(j):
            base = f"L{j}{k}"
            g.fmul(f"{base}n_re", f"{base}re", f"{base}re")
            g.fmul(f"{base}n_im", f"{base}im", f"{base}im")
            g.fadd(f"{base}n", f"{base}n_re", f"{base}n_im")
            d = g.fadd(f"D{j}" if k == j - 1 else f"D{j}_{k}", d, f"{base}n",
                       neg_b=True)
        g.emit(None, "pivot", d)

        y = g.emit(f"G{j}_0", "seed", d)
        h = g.fmul(f"H{j}", d, "C0_5")
        for step in (1, 2):
            name = f"G{j}" if step == 2 else f"G{j}_{step}"
            g.fmul(f"{name}a", h, y)
            g.fmul(f"{name}b", f"{name}a", y)
            g.fadd(f"{name}c", "C1_5", f"{name}b", neg_b=True)
            y = g.fmul(name, y, f"{name}c")

        for i in range(j + 1, n):
            t_re, t_im = f"A{i}{j}re", f"A{i}{j}im"
            for k in range(j):
                u, v = f"L{i}{k}", f"L{j}{k}"
                p = f"P{i}{j}{k}"
                g.fmul(f"{p}re_a", f"{u}re", f"{v}re")
                g.fmul(f"{p}re_b", f"{u}im", f"{v}im")
                g.fadd(f"{p}re", f"{p}re_a", f"{p}re_b")
                g.fmul(f"{p}im_a", f"{u}im", f"{v}re")
                g.fmul(f"{p}im_b", f"{u}re", f"{v}im")
                g.fadd(f"{p}im", f"{p}im_a", f"{p}im_b", neg_b=True)
                t_re = g.fadd(f"T{i}{j}_{k}re", t_re, f"{p}re", neg_b=True)
                t_im = g.fadd(f"T{i}{j}_{k}im", t_im, f"{p}im", neg_b=True)
            g.fmul(f"L{i}{j}re", t_re, f"G{j}")
            g.fmul(f"L{i}{j}im", t_im, f"G{j}")

    # inverse of the factor
    for j in range(n):
        for i in range(j + 1, n):
            s_re = g.fmul(f"V{i}{j}_{j}re", f"L{i}{j}re", f"G{j}")
            s_im = g.fmul(f"V{i}{j}_{j}im", f"L{i}{j}im", f"G{j}")
            for k in range(j + 1, i):
                u, v = f"L{i}{k}", f"X{k}{j}"
                m = f"M{i}{k}{j}"
                g.fmul(f"{m}re_a", f"{u}re", f"{v}re")
                g.fmul(f"{m}re_b", f"{u}im", f"{v}im")
                g.fadd(f"{m}re", f"{m}re_a", f"{m}re_b", neg_b=True)
                g.fmul(f"{m}im_a", f"{u}re", f"{v}im")
                g.fmul(f"{m}im_b", f"{u}im", f"{v}re")
                g.fadd(f"{m}im", f"{m}im_a", f"{m}im_b")
                s_re = g.fadd(f"V{i}{j}_{k}re", s_re, f"{m}re")
                s_im = g.fadd(f"V{i}{j}_{k}im", s_im, f"{m}im")
            g.fmul(f"X{i}{j}re", s_re, f"G{i}", neg_b=True)
            g.fmul(f"X{i}{j}im", s_im, f"G{i}", neg_b=True)

    # product Q = X^H X
    for a in range(n):
        last = n - 1
        q = g.fmul("Q{0}{0}".format(a) if a == last else f"Q{a}{a}_{a}",
                   f"G{a}", f"G{a}")
        for k in range(a + 1, n):
            x = f"X{k}{a}"
            g.fmul(f"{x}n_re", f"{x}re", f"{x}re")
            g.fmul(f"{x}n_im", f"{x}im", f"{x}im")
            g.fadd(f"{x}n", f"{x}n_re", f"{x}n_im")
            q = g.fadd(f"Q{a}{a}" if k == last else f"Q{a}{a}_{k}", q, f"{x}n")
    for a, b in [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]:
        last = n - 1
        out = f"Q{a}{b}"
        s_re = g.fmul(f"{out}re" if a == last else f"{out}_{a}re",
                      f"G{a}", f"X{a}{b}re")
        s_im = g.fmul(f"{out}im" if a == last else f"{out}_{a}im",
                      f"G{a}", f"X{a}{b}im")
        for k in range(a + 1, n):
            u, v = f"X{k}{a}", f"X{k}{b}"
            m = f"K{k}{a}{b}"
            g.fmul(f"{m}re_a", f"{u}re", f"{v}re")
            g.fmul(f"{m}re_b", f"{u}im", f"{v}im")
            g.fadd(f"{m}re", f"{m}re_a", f"{m}re_b")
            g.fmul(f"{m}im_a", f"{u}re", f"{v}im")
            g.fmul(f"{m}im_b", f"{u}im", f"{v}re")
            g.fadd(f"{m}im", f"{m}im_a", f"{m}im_b", neg_b=True)
            s_re = g.fadd(f"{out}re" if k == last else f"{out}_{k}re", s_re, f"{m}re")
            s_im = g.fadd(f"{out}im" if k == last else f"{out}_{k}im", s_im, f"{m}im")

    for name in solver_outputs():
        assert name in g.defined, name
    return g.ops


# ----------------------------------------------------------------------------
# Evaluation
# ----------------------------------------------------------------------------

def evaluate(graph, inputs):
    values = dict(CONSTANTS)
    for name, value in inputs.items():
        values[name] = value if name == "DIAG" else fp32.to_signed32(value)
    ok = True
    for op in graph:
        a = values[op["a"]]
        if op["neg_a"]:
            a = fp32.neg(a)
        b = None
        if op["b"] is not None:
            b = values[op["b"]]
            if op["neg_b"]:
                b = fp32.neg(b)
        kind = op["op"]
        if kind == "fadd":
            values[op["dst"]] = fp32.fadd(a, b)
        elif kind == "fmul":
            values[op["dst"]] = fp32.fmul(a, b)
        elif kind == "fconv":
            values[op["dst"]] = fp32.fconv(a)
        elif kind == "seed":
            values[op["dst"]] = fp32.rsqrt_seed(a)
        elif kind == "pivot":
            ok = ok and fp32.pivot_ok(a)
        else:
            raise ValueError(kind)
    return {name: values[name] for name in solver_outputs()}, ok


_GRAPH = None


def solve(refcov, diag):
    # refcov: the 16 integers in INPUTS order; returns Q in broadcast order
    global _GRAPH
    if _GRAPH is None:
        _GRAPH = solver_graph()
    inputs = dict(zip(INPUTS, refcov))
    inputs["DIAG"] = diag
    outputs, ok = evaluate(_GRAPH, inputs)
    return [outputs[name] for name in solver_outputs()], ok


# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------

def main():
    graph = solver_graph()
    counts = {}
    for op in graph:
        counts[op["op"]] = counts.get(op["op"], 0) + 1
        operands = op["a"] if op["b"] is None else f"{op['a']}, {op['b']}"
        flags = "".join([" -a" if op["neg_a"] else "", " -b" if op["neg_b"] else ""])
        print(f"{op['dst'] or '-':14} {op['op']:6} {operands}{flags}")
    print(" ".join(f"{kind}={count}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
