# ============================================================================
# test_solver.py : solver graph shape and inverse accuracy
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32    # noqa: E402
import solver  # noqa: E402

PAIRS = [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]


def refcov_words(matrix):
    words = [int(matrix[k, k].real) for k in range(4)]
    for a, b in PAIRS:
        words += [int(matrix[a, b].real), int(matrix[a, b].imag)]
    return words


def random_refcov(rng, scale=30.0, count=64):
    samples = np.round(rng.normal(size=(count, 4)) * scale
                       + 1j * rng.normal(size=(count, 4)) * scale)
    return samples.T @ samples.conj()


def test_graph_shape():
    graph = solver.solver_graph()
    keys = {"dst", "op", "a", "b", "neg_a", "neg_b"}
    defined = set(solver.INPUTS) | {"DIAG", "C0_5", "C1_5"}
    for op in graph:
        assert set(op) == keys
        assert op["op"] in solver.OPS
        assert op["a"] in defined
        assert op["b"] is None or op["b"] in defined
        if op["op"] in ("fconv", "seed", "pivot"):
            assert op["b"] is None
        if op["op"] == "pivot":
            assert op["dst"] is None
        else:
            assert op["dst"] not in defined
            defined.add(op["dst"])
    assert set(solver.solver_outputs()) <= defined
    assert len(solver.solver_outputs()) == 16
    assert sum(op["op"] == "pivot" for op in graph) == 4
    assert sum(op["op"] == "seed" for op in graph) == 4


def test_inverse_accuracy():
    rng = np.random.default_rng(5)
    for _ in range(20):
        matrix = random_refcov(rng)
        outputs, ok = solver.evaluate(solver.solver_graph(),
                                      dict(zip(solver.INPUTS, refcov_words(matrix)),
                                           DIAG=fp32.POS_ZERO))
        assert ok
        inverse = np.linalg.inv(matrix)
        scale = max(abs(inverse[k, k]) for k in range(4))
        for k in range(4):
            value = fp32.to_float(outputs[f"Q{k}{k}"])
            assert abs(value - inverse[k, k].real) < 1e-5 * scale
        for a, b in PAIRS:
            value = complex(fp32.to_float(outputs[f"Q{a}{b}re"]),
                            fp32.to_float(outputs[f"Q{a}{b}im"]))
            assert abs(value - inverse[a, b]) < 1e-5 * scale


def test_diag_load_and_failure():
    zero = [0] * 16
    _, ok = solver.solve(zero, fp32.POS_ZERO)
    assert not ok
    q, ok = solver.solve(zero, fp32.from_float(4.0))
    assert ok
    assert fp32.to_float(q[0]) == 0.25
    _, ok = solver.solve(refcov_words(random_refcov(np.random.default_rng(6))),
                         fp32.from_float(-1e9))
    assert not ok


def main():
    tests = [value for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    for test in tests:
        test()
        print("pass", test.__name__)
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
