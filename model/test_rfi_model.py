# ============================================================================
# test_rfi_model.py : stream, interval and output rules of the model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rfi_model as model  # noqa: E402
from rfi_model import ADDR, Beat, Write  # noqa: E402

ENABLE = [Write(0, ADDR["CTRL"], 1)]


def beat_data(element=(1, -2), ref=(0, 0)):
    return model.pack_input([element] * 16, [ref] * 4)


def stream(gaps, data=None, start=100):
    beats = []
    time = start - 1
    for gap in gaps:
        time += gap + 1
        beats.append(Beat(time, data if data is not None else beat_data()))
    return beats


def first_element(result, index):
    return model.unpack_output(result.outputs[index])[0]


def test_formats():
    elements = [(e - 8, 7 - e) for e in range(16)]
    refs = [(-128, 127), (5, -5), (0, 1), (-1, 0)]
    assert model.unpack_input(model.pack_input(elements, refs)) == (elements, refs)
    values = [(2047, -2048)] + [(e, -e) for e in range(1, 16)]
    assert model.unpack_output(model.pack_output(values)) == values


def test_start_gap_boundary():
    enable = [Write(50, ADDR["CTRL"], 1)]
    result = model.run(stream([0, 15, 15, 16, 3], start=40), enable)
    counted = [output != 0 for output in result.outputs]
    assert counted == [False, False, False, True, True]
    assert first_element(result, 3) == (8, -16)
    assert result.starts == [result.bursts[0][0]]


def test_start_gap_minimum():
    enable = [Write(50, ADDR["CTRL"], 1), Write(50, ADDR["START_GAP"], 4)]
    result = model.run(stream([20, 4, 15, 16, 3], start=40), enable)
    assert len(result.starts) == 2
    assert result.starts[1] == result.bursts[-1][0]


def test_miss_keeps_earlier_update():
    # Channel 1 ends inside the solver window of channel 0, channel 2 after it
    gaps = [20] + [3] * 63 + [1] * 64 + [3] * 64
    result = model.run(stream(gaps, beat_data((10, 3), (7, -2))),
                       ENABLE + [Write(0, ADDR["DIAG_LOAD"], 0x3F800000)])
    assert result.counters["SOLVE_MISS"] == 1
    assert [broadcast[1] for broadcast in result.broadcasts if broadcast[-1]] == [0, 2]


def test_hold_drops_broadcasts():
    # Channels 0 and 1 end while HOLD is set, and a restart after the clear
    # begins an integration whose channel 0 is updated. A dropped broadcast
    # still counts its failed solve, and no saturated weight.
    gaps = [20] + [3] * 127 + [200] + [3] * 63
    zero_refs = model.pack_input([(5, 5)] * 16, [(0, 0)] * 4)
    beats = stream(gaps, beat_data((10, 3), (7, -2)))
    for index in range(64, 128):
        beats[index] = Beat(beats[index].time, zero_refs)
    writes = [Write(0, ADDR["CTRL"], 5), Write(700, ADDR["CTRL"], 1)]
    result = model.run(beats, writes)
    assert [(b[1], b[-1]) for b in result.broadcasts] == [(0, False), (1, False), (0, True)]
    assert result.counters["SOLVE_FAIL"] == 1
    # The same clear after the restart drops channel 0 again
    writes = [Write(0, ADDR["CTRL"], 5), Write(900, ADDR["CTRL"], 1)]
    result = model.run(beats, writes)
    assert [b[-1] for b in result.broadcasts] == [False, False, False]
    assert result.weights == model.RfiModel().finish().weights
    # A clear after channel 1's last beat but before its decision cycle
    # still drops it
    writes = [Write(0, ADDR["CTRL"], 5), Write(beats[127].time + 100, ADDR["CTRL"], 1)]
    result = model.run(beats, writes)
    assert [b[-1] for b in result.broadcasts] == [False, False, True]


def test_relaunch_guard():
    # Channel 0 is solved, and after the least gap a burst of channel 0
    # ends 268 or 269 cycles after the solved one. The first is left out
    # and counts a miss, the second is stored and solved.
    gap = model.START_GAP_MIN
    for distance, left_out in ((268, True), (269, False), (80, True)):
        spacing = (distance - gap - 1) / 63
        gaps = [20] + [3] * 63 + [gap]
        gaps += [int((index + 1) * spacing) - int(index * spacing) - 1 for index in range(63)]
        beats = stream(gaps)
        assert beats[127].time - beats[63].time == distance
        result = model.run(beats, ENABLE)
        assert bool(result.left_out) == left_out
        assert result.counters["SOLVE_MISS"] == (1 if left_out else 0)
        assert len(result.accepts) == (1 if left_out else 2)
        # The first burst's update arrives in every case
        assert [b[-1] for b in result.broadcasts] == [True] * len(result.accepts)


def test_interval_and_overrun():
    result = model.run(stream([20, 1, 1, 1, 1]), ENABLE)
    integrated = [output != 0 for output in result.outputs]
    assert integrated == [True, False, True, False, True]
    assert result.overrun == 1
    result = model.run(stream([20, 3, 3, 3]), ENABLE)
    assert all(result.outputs) and result.overrun == 0


def test_not_counted_sets_no_overrun():
    result = model.run(stream([20, 0, 0, 0]), [])
    assert result.outputs == [0, 0, 0, 0]
    assert result.overrun == 0


def test_output_rounding():
    # x = 1, r = 1 and W = 3/1024 give diff = 1021, so y = floor(1085/128) = 8
    weights = tuple(tuple((3, 0) for _ in range(4)) for _ in range(16))
    elements = [(1, 0)] * 16
    refs = [(1, 0), (0, 0), (0, 0), (0, 0)]
    values, saturated = model.cancel(elements, refs, weights, False)
    assert values[0] == (8, 0) and not any(saturated)
    refs = [(-128, 0)] * 4
    big = tuple(tuple((2047, 0) for _ in range(4)) for _ in range(16))
    values, saturated = model.cancel([(127, 0)] * 16, refs, big, False)
    assert values[0] == (2047, 0) and all(saturated)
    values, _ = model.cancel([(-3, 5)] * 16, refs, big, True)
    assert values[0] == (-24, 40)


def test_frame_and_solve():
    gaps = [20] + [3] * (model.SAMPLES * model.CHANNELS - 1)
    data = beat_data((10, 3), (7, -2))
    result = model.run(stream(gaps, data), ENABLE + [Write(0, ADDR["DIAG_LOAD"], 0x3F800000)])
    assert result.counters["INTEGRATIONS"] == 1
    assert result.counters["SOLVE_MISS"] == 0
    assert len(result.accepts) == model.CHANNELS
    assert result.frames == 1


def test_two_lanes():
    # Eight-cycle interval and a least start gap of 20 idle cycles
    model.set_lanes(2)
    try:
        assert (model.SAMPLE_INTERVAL, model.START_GAP_MIN, model.BURST_CYCLES) == (8, 20, 512)
        result = model.run(stream([25, 6, 7, 0, 15]), ENABLE)
        integrated = [output != 0 for output in result.outputs]
        assert integrated == [True, False, True, False, True]
        enable = [Write(50, ADDR["CTRL"], 1), Write(50, ADDR["START_GAP"], 4)]
        result = model.run(stream([20, 4, 19, 20, 7], start=40), enable)
        assert len(result.starts) == 2
        assert result.starts[1] == result.bursts[-1][0]
    finally:
        model.set_lanes(4)


def test_counter_saturation():
    block = model.RfiModel()
    block.counters["OUT_SAT"] = 0xFFFE
    block.count("OUT_SAT", 5)
    assert block.counters["OUT_SAT"] == 0xFFFF
    block.write(Write(0, ADDR["OUT_SAT"], 0))
    assert block.counters["OUT_SAT"] == 0


def main():
    tests = [value for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    for test in tests:
        test()
        print("pass", test.__name__)
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
