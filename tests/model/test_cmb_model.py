import importlib.util
import pathlib
import random
import struct
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES_DIR = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import cmb_arith  # noqa: E402
import cmb_model  # noqa: E402
import gen_vectors  # noqa: E402
from cmb_arith import column_sum, fp32_add, fp32_to_bf16, pairwise_sum, product, product_to_fp32  # noqa: E402
from cmb_model import CmbModel, MaskWrite, beat, run  # noqa: E402

ONE = 0x3F80
FP32_ONE = 0x3F800000
FP32_2_M24 = 0x33800000
FP32_NAN = 0x7FC00000


def fp32_of(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def float_of(bits):
    return struct.unpack(">f", struct.pack(">I", bits))[0]


def values(trace, column=0):
    return [(sum_beat.token, sum_beat.end, sum_beat.data[column]) for sum_beat in trace.sums]


# worked examples

def test_subnormal_input_is_zero_with_its_sign():
    assert column_sum([0x8001], [ONE]) == 0x8000
    assert column_sum([0x0040], [0xBF80]) == 0x8000
    assert column_sum([0x807F, 0x8040], [ONE, ONE]) == 0x8000


def test_signed_zero_sums():
    assert fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert fp32_add(0x80000000, 0x00000000) == 0x00000000
    assert fp32_add(0x00000000, 0x80000000) == 0x00000000
    assert column_sum([0x8000], [ONE]) == 0x8000


def test_exact_cancellation_gives_positive_zero():
    assert fp32_add(0xBF800000, 0x3F800000) == 0
    assert fp32_add(0x40490000, 0xC0490000) == 0
    assert column_sum([0xC049, 0x4049], [ONE, ONE]) == 0x0000


def test_cancellation_below_min_normal_keeps_exact_sign():
    # (1 + 2^-7) 2^-126 - 2^-126 = 2^-133
    assert fp32_add(0x00810000, 0x80800000) == 0x00000000
    assert fp32_add(0x80810000, 0x00800000) == 0x80000000
    # 2^-125 (1 + 2^-23) - 2^-126 = 2^-126 (1 + 2^-22) stays
    assert fp32_add(0x01000001, 0x80800000) == 0x00800002


def test_exact_product_survives_cancellation():
    # (1 + 2^-7)^2 = 1 + 2^-6 + 2^-14, then minus (1 + 2^-6)
    assert product_to_fp32(product(0x3F81, 0x3F81)) == 0x3F820200
    assert column_sum([0x3F81, 0xBF82], [0x3F81, ONE]) == 0x3880


def test_product_overflow_to_infinity():
    gate = 0x7180  # 2^100
    assert product_to_fp32(product(0x4E80, gate)) == 0x7F800000  # 2^130
    assert product_to_fp32(product(0xCD80, gate)) == 0xFF800000  # -2^128 exactly
    assert product_to_fp32(product(0x4D7F, gate)) == 0x7F7F0000  # largest finite BF16


def test_product_underflow_to_zero():
    gate = 0x0D80  # 2^-100
    assert product_to_fp32(product(0x3200, gate)) == 0x00000000  # 2^-127
    assert product_to_fp32(product(0xB280, gate)) == 0x80800000  # -2^-126 stays
    assert product_to_fp32(product(0xB200, gate)) == 0x80000000
    # 1.5 2^-64 x 1.5 2^-63 = 1.125 2^-126
    assert product_to_fp32(product(0x1FC0, 0x2040)) == 0x00900000


def test_infinity_times_zero_is_nan():
    assert product_to_fp32(product(0x7F80, 0x0000)) == FP32_NAN
    assert product_to_fp32(product(0x8000, 0xFF80)) == FP32_NAN
    assert column_sum([0x0023], [0x7F80]) == 0x7FC0


def test_nan_inputs_give_canonical_nan():
    assert column_sum([0xFF81], [ONE]) == 0x7FC0
    assert column_sum([ONE, 0x7F81], [ONE, ONE]) == 0x7FC0
    assert column_sum([ONE], [0xFFFF]) == 0x7FC0


def test_infinity_minus_infinity_is_nan():
    assert fp32_add(0x7F800000, 0xFF800000) == FP32_NAN
    assert column_sum([0x7F80, 0xFF80], [ONE, ONE]) == 0x7FC0
    assert column_sum([0x7F80, 0x7F80], [ONE, 0xBF80]) == 0x7FC0
    assert column_sum([0x7F80, ONE, 0x7F80, ONE], [ONE] * 4) == 0x7F80


def test_fp32_overflow_rounds_to_infinity():
    # largest FP32 plus half its unit in the last place, a tie with an odd significand
    assert fp32_add(0x7F7FFFFF, 0x73000000) == 0x7F800000
    assert fp32_add(0x7F7FFFFE, 0x73000000) == 0x7F7FFFFE
    assert fp32_add(0xFF7FFFFF, 0xFF7FFFFF) == 0xFF800000


def test_bf16_tie_to_even_stays():
    # 1 + 2^-8 lies halfway between 1 and 1 + 2^-7
    assert column_sum([ONE, 0x3B80], [ONE, ONE]) == 0x3F80
    assert column_sum([0xBF80, 0xBB80], [ONE, ONE]) == 0xBF80


def test_bf16_tie_from_odd_rounds_up():
    assert column_sum([0x3F81, 0x3B80], [ONE, ONE]) == 0x3F82
    # (1 + 2^-7) x 1.5 = 1.5 + 2^-7 + 2^-8, a tie from an odd significand
    assert column_sum([0x3F81], [0x3FC0]) == 0x3FC2


def test_bf16_carry_out_of_largest_finite():
    assert fp32_to_bf16(0x7F7F8000) == 0x7F80
    assert fp32_to_bf16(0xFF7F8000) == 0xFF80
    assert fp32_to_bf16(0x7F7E8000) == 0x7F7E
    assert column_sum([0x7F7F, 0x7B00], [ONE, ONE]) == 0x7F80
    assert column_sum([0x7F7F, 0x7AFF], [ONE, ONE]) == 0x7F7F


def test_pairwise_tree_by_position():
    quarter_ulp_pair = [FP32_ONE, 0, FP32_2_M24, 0, FP32_2_M24]
    # ((1 + 0) + (2^-24 + 0)) + 2^-24 rounds to 1 twice
    assert pairwise_sum(quarter_ulp_pair) == FP32_ONE
    # seven rows: the unpaired seventh meets the sixth only at level 2
    assert pairwise_sum([FP32_ONE, 0, 0, 0, 0, FP32_2_M24, FP32_2_M24]) == 0x3F800001
    assert pairwise_sum([FP32_2_M24, FP32_ONE, FP32_2_M24]) == FP32_ONE
    assert pairwise_sum([0xBF800000]) == 0xBF800000


def test_fp32_addition_against_double_arithmetic():
    rng = random.Random(7)
    for _ in range(20000):
        exponent_a = rng.randint(-100, 100)
        exponent_b = exponent_a + rng.choice([0, 0, 1, -1, 2, rng.randint(-30, 30)])
        exponent_b = max(-100, min(100, exponent_b))
        a = (rng.getrandbits(1) << 31) | ((exponent_a + 127) << 23) | rng.getrandbits(23)
        b = (rng.getrandbits(1) << 31) | ((exponent_b + 127) << 23) | rng.getrandbits(23)
        expected = fp32_of(float_of(a) + float_of(b))
        assert fp32_add(a, b) == expected, (hex(a), hex(b))


def test_bf16_rounding_against_bit_formula():
    rng = random.Random(11)
    for _ in range(20000):
        bits = rng.getrandbits(32)
        if rng.random() < 0.25:
            bits = (bits & ~0xFFFF) | 0x8000
        if (bits >> 23) & 0xFF in (0, 0xFF):
            continue
        assert fp32_to_bf16(bits) == (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16


# merge and timing

def test_two_pass_cycles_and_credits():
    trace = run(**cmb_model.example_two_pass())
    assert [(beat.cycle, beat.token, beat.end) for beat in trace.sums] == [
        (17, 1, False), (18, 2, False), (19, 3, True), (22, 4, False), (23, 5, True),
    ]
    # token 1 holds expert 0 (1 + j) and expert 1 (2 + j)
    assert trace.sums[0].data[:2] == (0x4040, 0x40A0)
    credits_0 = [cycle for cycle, credit in enumerate(trace.credits) if credit & 1]
    credits_1 = [cycle for cycle, credit in enumerate(trace.credits) if credit & 2]
    assert credits_0 == [4, 7, 11]
    assert credits_1 == [5, 6, 10]
    # markers retire in expert order, the last one ends the pass
    assert trace.retires == [(7, 0), (8, 1), (11, 0), (12, 1)]
    assert trace.pass_ends == [(8, 0), (12, 1)]
    # R + A cycles from the first pop of pass 0 to that of pass 1
    assert [pop.cycle for pop in trace.pops] == [3, 4, 5, 6, 9, 10]
    assert trace.errors == 0


def test_two_pass_eco_takes_rows_only():
    trace = run(**cmb_model.example_two_pass(), revision="eco")
    assert [(beat.cycle, beat.token, beat.end) for beat in trace.sums] == [
        (17, 1, False), (18, 2, False), (19, 3, True), (20, 4, False), (21, 5, True),
    ]
    assert trace.retires == []
    assert trace.pass_ends == [(6, 0), (8, 1)]


def test_r1_next_pass_heads_keep_token_order():
    trace = run(**cmb_model.example_r1())
    assert values(trace) == [(3, False, 0x40C0), (4, True, 0x4100), (1, False, 0x40C0), (9, True, 0x4100)]
    assert [sum_beat.cycle for sum_beat in trace.sums] == [16, 17, 35, 36]


@pytest.mark.parametrize("revision, last_cycle", [("base", 22), ("eco", 20)])
def test_r2_next_pass_head_never_holds_a_segment(revision, last_cycle):
    trace = run(**cmb_model.example_r2(), revision=revision)
    # token 20 of pass 0 is expert 1 alone, token 20 of pass 1 is both experts
    assert values(trace) == [
        (10, False, 0x3F80), (20, False, 0x4000), (30, True, 0x4000), (20, True, 0x4040),
    ]
    assert trace.sums[-1].cycle == last_cycle
    assert trace.errors == 0


def test_r9_done_stream_without_next_row_is_present():
    trace = run(**cmb_model.example_r9())
    assert values(trace) == [(2, True, 0x4040), (6, True, 0x4000)]
    assert trace.retires == [(5, 0), (6, 1), (8, 1)]


def test_r10_rows_of_a_skipped_expert_wait_for_their_pass():
    trace = run(**cmb_model.example_r10())
    assert values(trace) == [
        (3, True, 0x3F80), (5, False, 0x3F80), (9, True, 0x4040), (5, True, 0x4040),
    ]
    assert [sum_beat.cycle for sum_beat in trace.sums] == [15, 17, 19, 25]
    assert trace.errors == 0


def test_r11_markers_retire_under_throttle():
    trace = run(**cmb_model.example_r11())
    assert trace.pass_ends[0] == (6, 0)
    assert trace.sums[1].cycle == 17 and trace.sums[1].end
    assert trace.sum_order() == [(1, False), (2, True), (3, False), (4, True), (5, False), (6, True)]
    assert trace.errors == 0


def test_eight_rows_of_one_token_make_one_sum():
    beats = {expert: beat(expert, 7, end=True) for expert in range(8)}
    trace = run(beats, [MaskWrite(0, 0, 0xFF)])
    assert len(trace.sums) == 1
    assert trace.sums[0].cycle == 9 + 7 + 13
    assert trace.sums[0].data[0] == cmb_model.bf16(36.0)
    assert [pop.close for pop in trace.pops] == [False] * 7 + [True]


def test_token_wraps_between_passes():
    beats = {0: beat(0, 4095, end=True), 1: beat(0, 0, end=True)}
    trace = run(beats, [MaskWrite(0, 0, 1), MaskWrite(1, 1, 1)])
    assert trace.sum_order() == [(4095, True), (0, True)]
    assert trace.errors == 0


# errors and credits

def test_full_drops_without_credit():
    beats = {cycle: beat(2, cycle) for cycle in range(17)}
    trace = run(beats)
    assert trace.errors == cmb_model.ERROR_FULL | (1 << 10)
    assert trace.drops == [(17, 2, 16, cmb_model.ERROR_FULL)]
    assert not any(trace.credits)


def test_full_at_key_depth_twelve():
    beats = {cycle: beat(3, cycle) for cycle in range(14)}
    trace = run(beats, key_depth=12)
    assert [drop[2] for drop in trace.drops] == [12, 13]


def test_slots_wrap_at_key_depth():
    beats = {cycle: beat(1, cycle) for cycle in range(14)}
    beats[14] = beat(1, 14, end=True)
    trace = run(beats, [MaskWrite(0, 0, 0b10)], key_depth=12)
    assert [pop.slot for pop in trace.pops] == [16 + entry for entry in range(12)] + [16, 17, 18]


def test_order_drop_returns_owed_credit():
    beats = {0: beat(0, 5), 1: beat(0, 5), 2: beat(0, 6, end=True)}
    trace = run(beats, [MaskWrite(0, 0, 1)])
    assert trace.drops == [(2, 0, 5, cmb_model.ERROR_ORDER)]
    assert trace.errors == cmb_model.ERROR_ORDER | (1 << 8)
    assert [cycle for cycle, credit in enumerate(trace.credits) if credit] == [3, 4, 5]
    assert trace.sum_order() == [(5, False), (6, True)]


def test_owed_credit_waits_for_a_cycle_without_pop():
    beats = {cycle: beat(0, cycle + 1) for cycle in range(5)}
    beats[5] = beat(0, 3)
    beats[6] = beat(0, 6, end=True)
    trace = run(beats, [MaskWrite(6, 0, 1)])
    assert [pop.cycle for pop in trace.pops] == [7, 8, 9, 10, 11, 12]
    assert [cycle for cycle, credit in enumerate(trace.credits) if credit] == [8, 9, 10, 11, 12, 13, 14]


def test_ahead_drops_a_third_pass():
    beats = {0: beat(4, 1, end=True), 1: beat(4, 2, end=True), 2: beat(4, 3)}
    trace = run(beats)
    assert trace.errors == cmb_model.ERROR_AHEAD | (1 << 12)
    trace = run(beats, [MaskWrite(0, 0, 1 << 4)])
    # the first row has popped, so one stored end behind a marker is already two passes
    assert trace.drops == [(3, 4, 3, cmb_model.ERROR_AHEAD)]
    assert sum(bin(credit).count("1") for credit in trace.credits) == 3


def test_full_is_checked_before_order():
    beats = {cycle: beat(2, cycle) for cycle in range(16)}
    beats[16] = beat(2, 0)
    trace = run(beats)
    assert trace.drops == [(17, 2, 0, cmb_model.ERROR_FULL)]


def test_beat_checked_before_the_pop_of_the_same_cycle():
    beats = {cycle: beat(0, cycle) for cycle in range(16)}
    beats[30] = beat(0, 40)
    # the first pop comes in cycle 31, the cycle that checks the beat of cycle 30
    trace = run(beats, [MaskWrite(30, 0, 1)])
    assert trace.pops[0].cycle == 31
    assert trace.drops == [(31, 0, 40, cmb_model.ERROR_FULL)]


# masks

def test_zero_mask_idles_until_a_real_mask():
    beats = {0: beat(0, 1, end=True)}
    trace = run(beats, [MaskWrite(0, 0, 0), MaskWrite(30, 0, 1)])
    assert trace.pops[0].cycle == 31
    assert trace.errors == 0


def test_mask_for_a_begun_pass_is_late():
    beats = {0: beat(0, 1), 1: beat(0, 2, end=True)}
    trace = run(beats, [MaskWrite(0, 0, 1), MaskWrite(3, 0, 3), MaskWrite(4, 0xFFFF, 3)])
    assert trace.errors == cmb_model.ERROR_MASK_LATE
    assert [event[1] for event in trace.mask_events] == ["load", "late", "late"]
    assert trace.sum_order() == [(1, False), (2, True)]


def test_write_during_pending_load_becomes_pending():
    beats = {0: beat(0, 1, end=True), 1: beat(1, 1, end=True), 30: beat(0, 2, end=True)}
    # pass 0 ends in cycle 6, while the write for pass 1 arrives
    masks = [MaskWrite(0, 0, 3), MaskWrite(1, 1, 3), MaskWrite(6, 1, 1)]
    trace = run(beats, masks)
    assert trace.pass_ends[0] == (6, 0)
    assert [event[:2] for event in trace.mask_events] == [(0, "load"), (1, "pending"), (6, "load"), (6, "pending"), (7, "load")]
    assert trace.mask_events[-1][3] == 1
    assert trace.sum_order() == [(1, True), (2, True)]


def test_reset_credits():
    trace = run({}, cycles=25, reset_credits=True)
    assert [cycle for cycle, credit in enumerate(trace.credits) if credit == 0xFF] == list(range(3, 19))
    assert not any(trace.credits[:3] + trace.credits[19:])


@pytest.mark.parametrize("revision", ["base", "eco"])
def test_at_most_thirteen_beats_after_sum_ready_falls(revision):
    beats = {cycle: beat(cycle % 2, cycle // 2 + 1) for cycle in range(30)}
    low = 20
    ready = [True] * low + [False] * 40
    trace = run(beats, [MaskWrite(0, 0, 3)], sum_ready=ready, revision=revision)
    after = [sum_beat.cycle for sum_beat in trace.sums if low < sum_beat.cycle <= low + 40]
    assert after and max(after) <= low + 13
    assert all(pop.cycle <= low for pop in trace.pops if pop.cycle < low + 40)


# ECO revision

def stored_passes(passes, experts):
    """Beats of every expert for each pass in turn, one a cycle from cycle 0."""
    beats = {}
    for rows in passes:
        for expert in experts:
            for index, token in enumerate(rows):
                beats[len(beats)] = beat(expert, token, end=index == len(rows) - 1)
    return beats


def first_pops(trace):
    firsts = [trace.pops[0].cycle]
    for pop, following in zip(trace.pops, trace.pops[1:]):
        if pop.last:
            firsts.append(following.cycle)
    return firsts


@pytest.mark.parametrize("revision, overhead", [("base", 8), ("eco", 0)])
def test_pass_of_r_rows_takes_r_cycles(revision, overhead):
    # both passes are stored under a zero mask before the first pop
    beats = stored_passes([[1, 2, 3], [4, 5]], range(8))
    masks = [MaskWrite(0, 0, 0), MaskWrite(60, 0, 0xFF), MaskWrite(61, 1, 0xFF)]
    trace = run(beats, masks, revision=revision)
    assert first_pops(trace) == [61, 61 + 24 + overhead]
    last_pops = [pop.cycle for pop in trace.pops if pop.last]
    assert last_pops == [84, 84 + overhead + 16]
    if revision == "eco":
        assert [pop.cycle for pop in trace.pops] == list(range(61, 101))
        assert trace.pass_ends == [(84, 0), (100, 1)]
        assert trace.retires == []
    assert [rows for _, _, rows in trace.pass_rows] == [24, 16]
    assert [sum_beat.cycle for sum_beat in trace.sums if sum_beat.end] == [cycle + 13 for cycle in last_pops]
    assert trace.errors == 0


def test_eco_same_token_in_consecutive_passes():
    trace = run(**cmb_model.example_r2(), revision="eco")
    # expert 0 is done after token 10, so its next-pass token 20 leaves expert 1's token 20 alone
    assert [(pop.cycle, pop.expert, pop.token, pop.close, pop.last) for pop in trace.pops] == [
        (3, 0, 10, True, False), (4, 1, 20, True, False), (5, 1, 30, True, True),
        (6, 0, 20, False, False), (7, 1, 20, True, True),
    ]
    assert trace.pass_ends == [(5, 0), (7, 1)]


@pytest.mark.parametrize("revision", ["base", "eco"])
def test_stream_that_finishes_early(revision):
    # expert 0's next-pass token 0 sorts below expert 1's rows but must wait for the pass end
    beats = {
        0: beat(0, 1, end=True), 1: beat(1, 2), 2: beat(1, 3), 3: beat(1, 4, end=True),
        4: beat(0, 0, end=True), 5: beat(1, 5, end=True),
    }
    trace = run(beats, [MaskWrite(0, 0, 0), MaskWrite(10, 0, 3), MaskWrite(11, 1, 3)], revision=revision)
    assert [(pop.expert, pop.token) for pop in trace.pops] == [(0, 1), (1, 2), (1, 3), (1, 4), (0, 0), (1, 5)]
    assert all(pop.close for pop in trace.pops)
    assert trace.sum_order() == [(1, False), (2, False), (3, False), (4, True), (0, False), (5, True)]
    pop_cycles = [pop.cycle for pop in trace.pops]
    if revision == "eco":
        assert pop_cycles == list(range(11, 17))
        assert trace.pass_ends == [(14, 0), (16, 1)]
    else:
        assert pop_cycles == [11, 12, 13, 14, 17, 18]
        assert trace.retires == [(15, 0), (16, 1), (19, 0), (20, 1)]


def test_eco_done_stream_without_next_row_is_present():
    trace = run(**cmb_model.example_r9(), revision="eco")
    assert [pop.cycle for pop in trace.pops] == [3, 4, 5]
    assert trace.pass_ends == [(4, 0), (5, 1)]
    assert values(trace) == [(2, True, 0x4040), (6, True, 0x4000)]


THROTTLE_BEATS = {0: beat(0, 1), 1: beat(0, 3, end=True), 2: beat(1, 2, end=True), 3: beat(0, 5, end=True)}
THROTTLE_MASKS = [MaskWrite(0, 0, 0), MaskWrite(10, 0, 3), MaskWrite(11, 1, 1)]


@pytest.mark.parametrize("revision, pass_end", [("base", 33), ("eco", 31)])
def test_throttle_holds_the_last_row_and_the_pass_end(revision, pass_end):
    # sum_ready falls in cycle 12, so the last row of pass 0 cannot pop from cycle 13 to cycle 30
    ready = [cycle < 12 or cycle >= 30 for cycle in range(40)]
    trace = run(THROTTLE_BEATS, THROTTLE_MASKS, sum_ready=ready, revision=revision)
    assert [(pop.cycle, pop.token) for pop in trace.pops][:3] == [(11, 1), (12, 2), (31, 3)]
    assert trace.pass_ends[0] == (pass_end, 0)
    assert (pass_end, "load", 1, 1) in trace.mask_events
    assert trace.sums[2].cycle == 44 and trace.sums[2].end


@pytest.mark.parametrize("revision, pass_end", [("base", 15), ("eco", 13)])
def test_pass_end_after_sum_ready_falls(revision, pass_end):
    # the last row pops in cycle 13, the cycle in which sum_ready falls
    ready = [cycle < 13 or cycle >= 30 for cycle in range(40)]
    trace = run(THROTTLE_BEATS, THROTTLE_MASKS, sum_ready=ready, revision=revision)
    assert [(pop.cycle, pop.token, pop.last) for pop in trace.pops][:3] == [(11, 1, False), (12, 2, False), (13, 3, True)]
    # markers end the base revision's pass under the throttle, the ECO pass ends with its last pop
    assert trace.pass_ends[0] == (pass_end, 0)
    assert trace.pops[3].cycle == 31
    assert trace.sums[2].cycle == 26 and trace.sums[2].end


MASK_BEATS = {0: beat(0, 1, end=True), 1: beat(1, 2, end=True), 2: beat(0, 3, end=True), 3: beat(1, 4, end=True)}
MASK_START = [MaskWrite(0, 0, 0), MaskWrite(10, 0, 3)]


def test_eco_mask_for_the_next_pass_in_the_last_pop_cycle_loads():
    # pass 0 ends with its last pop in cycle 12, and pass 1 runs on expert 1 alone
    trace = run(MASK_BEATS, MASK_START + [MaskWrite(12, 1, 0b10)], revision="eco")
    assert trace.pass_ends[:2] == [(12, 0), (13, 1)]
    assert trace.mask_events[-1] == (12, "load", 1, 0b10)
    assert [(pop.cycle, pop.expert, pop.token) for pop in trace.pops][:3] == [(11, 0, 1), (12, 1, 2), (13, 1, 4)]
    assert trace.errors == 0


def test_eco_mask_for_the_ended_pass_is_late():
    trace = run(MASK_BEATS, MASK_START + [MaskWrite(12, 0, 0b10)], revision="eco")
    assert trace.mask_events[-1] == (12, "late", 0, 0b10)
    assert trace.errors == cmb_model.ERROR_MASK_LATE
    assert [pop.cycle for pop in trace.pops] == [11, 12, 13, 14]


def test_eco_mask_that_meets_the_first_pop_is_late():
    # no cycle separates the passes, so the write of cycle 13 meets the first pop of pass 1
    trace = run(MASK_BEATS, MASK_START + [MaskWrite(13, 1, 0b10)], revision="eco")
    assert trace.mask_events[-1] == (13, "late", 1, 0b10)
    assert trace.errors == cmb_model.ERROR_MASK_LATE
    assert [(pop.expert, pop.token) for pop in trace.pops] == [(0, 1), (1, 2), (0, 3), (1, 4)]


def test_eco_write_while_a_pending_mask_loads_at_the_pass_end():
    trace = run(MASK_BEATS, MASK_START + [MaskWrite(11, 1, 0b10), MaskWrite(12, 2, 0b01)], revision="eco")
    assert [event for event in trace.mask_events if event[0] >= 11] == [
        (11, "pending", 1, 0b10), (12, "load", 1, 0b10), (12, "pending", 2, 0b01), (13, "load", 2, 0b01),
    ]
    assert trace.pass_ends == [(12, 0), (13, 1), (14, 2)]
    assert trace.errors == 0


def mask_race(revision, writes):
    """Passes 0 to 4 on experts 0 and 1, then pass 5 with expert 0 at tokens 2 and 7 and expert 1 at token 4."""
    passes = [{0: [1], 1: [1]}] * 4 + [{0: list(range(1, 7)), 1: list(range(1, 7))}, {0: [2, 7], 1: [4]}]
    waiting = [
        (number, expert, token, token == tokens[-1])
        for number, rows in enumerate(passes) for expert, tokens in rows.items() for token in tokens
    ]
    # expert 2 stays inactive, so its row must wait unseen
    waiting.insert(0, (0, 2, 3, True))
    model = CmbModel(revision=revision)
    for cycle in range(120):
        offered = None
        if waiting and waiting[0][0] <= model.pass_number + 1:
            _, expert, token, end = waiting.pop(0)
            offered = beat(expert, token, end=end)
        model.step(offered, True, writes.get(cycle))
    return model


@pytest.mark.parametrize("revision", ["base", "eco"])
def test_r13_pending_mask_never_loads_after_its_pass_began(revision):
    writes = {0: MaskWrite(0, 0, 0x03), 1: MaskWrite(1, 5, 0x03)}
    end = dict((number, cycle) for cycle, number in mask_race(revision, writes).pass_ends)[4]

    # 0x06 for pass 5 reaches the core as pass 4 ends, while 0x03 loads for pass 5
    writes[end] = MaskWrite(end, 5, 0x06)
    model = mask_race(revision, writes)
    assert (end, 4) in model.pass_ends
    assert [event for event in model.mask_events if event[0] >= end] == [(end, "load", 5, 0x03), (end, "pending", 5, 0x06)]
    pass_five = [(pop.cycle, pop.expert, pop.token) for pop in model.pops if pop.cycle > end]
    assert pass_five == [(end + 1, 0, 2), (end + 2, 1, 4), (end + 3, 0, 7)]
    assert model.pass_ends[-1] == (end + (3 if revision == "eco" else 5), 5)
    assert model.active == 0x03
    assert model.pending == MaskWrite(end, 5, 0x06)
    assert len(model.queues[2]) == 1
    assert model.errors == 0


@pytest.mark.parametrize("revision, last_dropped", [("base", 14), ("eco", 12)])
def test_ahead_while_the_stream_is_done(revision, last_dropped):
    # expert 0 pops its row_end in cycle 11, and pass 0 ends in cycle 15 (base) or 13 (eco)
    for offered in range(10, 17):
        beats = {
            0: beat(0, 1, end=True), 1: beat(0, 2, end=True),
            2: beat(1, 3), 3: beat(1, 4, end=True), 4: beat(1, 5, end=True),
            offered: beat(0, 7, end=True),
        }
        trace = run(beats, [MaskWrite(0, 0, 0), MaskWrite(10, 0, 3)], revision=revision)
        dropped = [(cycle, token, outcome) for cycle, _, token, outcome in trace.drops]
        if offered <= last_dropped:
            assert dropped == [(offered + 1, 7, cmb_model.ERROR_AHEAD)], offered
        else:
            assert dropped == [], offered


def single_expert_traffic(revision, passes, stray_at):
    """Expert 0 alone on credits, its store filled before the first pop, and a repeated token at stray_at."""
    model = CmbModel(revision=revision)
    credits = 16
    queue = [(number, token, index == len(rows) - 1) for number, rows in enumerate(passes) for index, token in enumerate(rows)]
    seen_ends = 0
    returned = []
    for cycle in range(400):
        offered = None
        if cycle == stray_at:
            offered = beat(0, 0)
        elif queue and credits and queue[0][0] <= seen_ends + 1:
            _, token, end = queue.pop(0)
            offered = beat(0, token, end=end)
        credits -= offered is not None
        credit, sum_beat = model.step(offered, True, MaskWrite(cycle, 0, 1) if cycle == 20 else None)
        credits += credit & 1
        if credit & 1:
            returned.append(cycle)
        if sum_beat is not None:
            seen_ends += sum_beat.end
    return model, returned


@pytest.mark.parametrize("revision", ["base", "eco"])
def test_owed_credit_of_a_single_expert(revision):
    model, returned = single_expert_traffic(revision, [list(range(1, 41))] * 5, stray_at=30)
    pops = [pop.cycle for pop in model.pops]
    owed = [cycle for cycle in returned if cycle - 1 not in pops]
    assert model.drops == [(31, 0, 0, cmb_model.ERROR_ORDER)]
    assert len(pops) == 200 and len(returned) == 201
    if revision == "eco":
        # no marker cycle, so the owed credit waits until the expert stops popping
        assert pops == list(range(21, 221))
        assert owed == [222]
    else:
        assert owed == [62]
        assert model.retires[0] == (61, 0)


def test_eco_checks_fail_with_a_marker_cycle(tmp_path, monkeypatch):
    broken = tmp_path / "cmb_model_marker.py"
    with broken.open("w") as output:
        subprocess.run(["sed", "-f", str(CASES_DIR / "model_eco_marker_cycle.sed"), str(ROOT / "model" / "cmb_model.py")], stdout=output, check=True)
    assert broken.read_text() != (ROOT / "model" / "cmb_model.py").read_text()
    spec = importlib.util.spec_from_file_location("cmb_model_marker", broken)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    monkeypatch.setattr(sys.modules[__name__], "run", module.run)
    monkeypatch.setattr(sys.modules[__name__], "CmbModel", module.CmbModel)
    checks = [
        lambda: test_pass_of_r_rows_takes_r_cycles("eco", 0),
        test_eco_same_token_in_consecutive_passes,
        lambda: test_stream_that_finishes_early("eco"),
        lambda: test_throttle_holds_the_last_row_and_the_pass_end("eco", 31),
        test_eco_mask_for_the_next_pass_in_the_last_pop_cycle_loads,
        lambda: test_owed_credit_of_a_single_expert("eco"),
        lambda: test_short_pass_waits_for_rows_two_passes_on("eco", 8, 8),
        lambda: test_eco_pass_overhead_is_zero_from_fourteen_plus_a_rows(8),
    ]
    for check in checks:
        with pytest.raises(AssertionError):
            check()


def paced_traffic(revision, passes, experts):
    """One beat a cycle on credits, row by row across the experts, with the mask written in cycle 20."""
    model = CmbModel(revision=revision)
    credits = {expert: 16 for expert in experts}
    waiting = []
    for number, rows in enumerate(passes):
        for index in range(max(len(tokens) for tokens in rows.values())):
            for expert in experts:
                if index < len(rows[expert]):
                    waiting.append((number, expert, rows[expert][index], index == len(rows[expert]) - 1))
    seen_ends = 0
    mask = sum(1 << expert for expert in experts)
    for cycle in range(1500):
        offered = None
        for position, (number, expert, token, end) in enumerate(waiting):
            if number > seen_ends + 1:
                break
            if credits[expert]:
                offered = beat(expert, token, end=end)
                credits[expert] -= 1
                del waiting[position]
                break
        credit, sum_beat = model.step(offered, True, MaskWrite(cycle, 0, mask) if cycle == 20 else None)
        for expert in experts:
            credits[expert] += credit >> expert & 1
        if sum_beat is not None:
            seen_ends += sum_beat.end
    assert not waiting and model.errors == 0
    return model


def dealt_rows(rows, experts):
    """A pass of rows tokens dealt round the experts."""
    return {expert: list(range(position, rows, len(experts))) for position, expert in enumerate(experts)}


@pytest.mark.parametrize("revision", ["base", "eco"])
@pytest.mark.parametrize("experts, rows", [(1, 5), (8, 8)])
def test_short_pass_waits_for_rows_two_passes_on(revision, experts, rows):
    model = paced_traffic(revision, [dealt_rows(rows, range(experts))] * 3, range(experts))
    last_pops = [pop.cycle for pop in model.pops if pop.last]
    firsts = first_pops(model)
    # rows of pass 2 are sent from 14 cycles after the last pop of pass 0, and every active stream needs one
    earliest = last_pops[0] + 15 + experts
    if revision == "eco":
        assert firsts[2] == earliest
        assert firsts[1] - firsts[0] == rows
        assert firsts[2] - firsts[1] == 14 + experts
    else:
        assert firsts[2] == max(earliest, model.pass_ends[1][0] + 1)


@pytest.mark.parametrize("experts", [1, 4, 8])
def test_eco_pass_overhead_is_zero_from_fourteen_plus_a_rows(experts):
    for rows, overhead in [(14 + experts, 0), (13 + experts, 1)]:
        model = paced_traffic("eco", [dealt_rows(rows, range(experts))] * 8, range(experts))
        firsts = first_pops(model)
        assert len(firsts) == 8
        assert max(later - earlier - rows for earlier, later in zip(firsts, firsts[1:])) == overhead, rows


# random traffic against the pass structure

def random_traffic(seed, passes=6, revision="base"):
    rng = random.Random(seed)
    plan = []
    for _ in range(passes):
        experts = [expert for expert in range(8) if rng.random() < 0.6] or [rng.randrange(8)]
        rows = {}
        for expert in experts:
            tokens = sorted(rng.sample(range(12), rng.randint(1, 6)))
            rows[expert] = tokens
        plan.append(rows)

    model = CmbModel(revision=revision)
    credits = [16] * 8
    queues = [[] for _ in range(8)]
    for pass_number, rows in enumerate(plan):
        for expert, tokens in rows.items():
            for index, token in enumerate(tokens):
                queues[expert].append((pass_number, token, index == len(tokens) - 1))
    expected = {}
    for pass_number, rows in enumerate(plan):
        for expert, tokens in sorted(rows.items()):
            for token in tokens:
                expected.setdefault((pass_number, token), []).append(expert)

    mask_written = 0
    seen_ends = 0
    sums = []
    sent = {}
    for cycle in range(3000):
        mask_write = None
        if mask_written < passes and model.pending is None and mask_written <= model.pass_number + 1:
            mask = sum(1 << expert for expert in plan[mask_written])
            mask_write = MaskWrite(cycle, mask_written, mask)
            mask_written += 1
        candidates = [
            expert for expert in range(8)
            if credits[expert] and queues[expert] and queues[expert][0][0] <= seen_ends + 1
        ]
        offered = None
        if candidates and rng.random() < 0.8:
            expert = rng.choice(candidates)
            pass_number, token, end = queues[expert].pop(0)
            credits[expert] -= 1
            # large values of either sign make the order of the additions show in the sum
            data = tuple(
                gen_vectors.bf16_bits(rng.getrandbits(1), 24) if rng.random() < 0.3
                else gen_vectors.random_normal(rng, -10, 10)
                for _ in range(32)
            )
            offered = cmb_model.Beat(expert, token, rng.choice([ONE, 0x3F00, 0xC000]), data, end)
            sent[(pass_number, token, expert)] = offered
        credit, sum_beat = model.step(offered, rng.random() < 0.85, mask_write)
        for expert in range(8):
            credits[expert] += credit >> expert & 1
        if sum_beat is not None:
            sums.append(sum_beat)
            seen_ends += sum_beat.end
    return expected, sent, sums, model


@pytest.mark.parametrize("revision", ["base", "eco"])
@pytest.mark.parametrize("seed", range(6))
def test_random_traffic_gives_one_sum_per_token(seed, revision):
    expected, sent, sums, model = random_traffic(seed, revision=revision)
    order = []
    pass_number = 0
    for sum_beat in sums:
        order.append((pass_number, sum_beat.token))
        rows = [sent[(pass_number, sum_beat.token, expert)] for expert in expected[order[-1]]]
        assert list(sum_beat.data) == cmb_arith.row_sum([row.data for row in rows], [row.gate for row in rows])
        pass_number += sum_beat.end
    assert order == sorted(expected)
    assert len(sums) > 50
    assert model.errors == 0
    assert all(not queue for queue in model.queues)
    assert len(model.pops) == sum(len(experts) for experts in expected.values())


# generated vectors

CASES = ROOT / "tests" / "cases" / "fp_segments.hex"


def test_vector_file_is_up_to_date(tmp_path):
    fresh = tmp_path / "fp_segments.hex"
    gen_vectors.write(fresh)
    assert fresh.read_text() == CASES.read_text(), "rerun model/gen_vectors.py"


def test_vector_file_layout():
    lines = CASES.read_text().splitlines()
    assert lines[0].startswith("//") and "model/gen_vectors.py" in lines[0]
    assert 200 <= len(lines) - 1 <= 400
    assert all(len(line) == 1186 for line in lines[1:])


def test_vector_records_match_the_model():
    for gates, rows, expected in gen_vectors.read(CASES):
        assert cmb_arith.row_sum(rows, gates) == expected


BOTTOM_CASES = ROOT / "tests" / "cases" / "fp_bottom.hex"


def test_bottom_file_is_up_to_date(tmp_path):
    fresh = tmp_path / "fp_bottom.hex"
    gen_vectors.write(fresh, build=gen_vectors.build_bottom_records)
    assert fresh.read_text() == BOTTOM_CASES.read_text(), "rerun model/gen_vectors.py"


def test_bottom_records_match_the_model():
    records = gen_vectors.read(BOTTOM_CASES)
    assert len(records) == 24
    for gates, rows, expected in records:
        assert cmb_arith.row_sum(rows, gates) == expected


def test_bottom_file_covers_every_adder():
    """Each column of every partition gets a cancellation to exponent 1 and one to exponent 0 at each level."""
    records = gen_vectors.read(BOTTOM_CASES)
    counts = gen_vectors.coverage(records)
    assert counts.get("cancel_to_exponent_1", 0) >= 96
    assert counts.get("cancel_to_exponent_0", 0) >= 96
    for target, first in ((0x0080, 0), (0x0000, 12)):
        for level, rows in enumerate((2, 4, 5)):
            for column in range(4):
                gates, records_rows, expected = records[first + 4 * level + column]
                assert len(gates) == rows
                for partition in range(8):
                    result = expected[4 * partition + column]
                    if target:
                        assert result & 0x7F80 == target and result & 0x7F
                    else:
                        assert result & 0x7FFF == 0


def test_vector_file_covers_the_cases():
    counts = gen_vectors.coverage(gen_vectors.read(CASES))
    for count in range(1, 9):
        assert counts.get(f"n{count}", 0) >= 20
    required = [
        "positive_zero_input", "negative_zero_input", "subnormal_input",
        "positive_infinity_input", "negative_infinity_input", "nan_input",
        "inf_times_zero", "inf_minus_inf", "product_overflow", "product_underflow",
        "cancel_exact", "cancel_below_min_normal", "tie_even", "tie_odd",
        "carry_to_infinity", "sum_overflow", "random_normal_product",
        "positive_zero_sum", "negative_zero_sum",
    ]
    missing = [name for name in required if not counts.get(name)]
    assert not missing
