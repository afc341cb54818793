import pytest

from mlse.fixed import from_field, modulo_signed, rnd_shift, to_field
from mlse.kernel import kernel_sum, level, level_set, lms_update
from mlse.tile import branch_metric, llr_from_sums


# rounding, ties away from zero

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 1), (-1, 1, -1),
    (3, 1, 2), (-3, 1, -2),
    (5, 1, 3), (-5, 1, -3),
    (2, 2, 1), (-2, 2, -1),
    (6, 2, 2), (-6, 2, -2),
    (7, 2, 2), (-7, 2, -2),
    (8, 4, 1), (-8, 4, -1),
    (7, 4, 0), (-7, 4, 0),
    (24, 4, 2), (-24, 4, -2),
    (16, 5, 1), (-16, 5, -1),
    (15, 5, 0), (-15, 5, 0),
    (-1000, 0, -1000),
])
def test_rnd_ties_away_from_zero(value, shift, expected):
    assert rnd_shift(value, shift) == expected


def test_rnd_is_odd_symmetric():
    for shift in range(1, 9):
        for value in range(-600, 601):
            assert rnd_shift(-value, shift) == -rnd_shift(value, shift)
            exact = value / (1 << shift)
            assert abs(rnd_shift(value, shift) - exact) <= 0.5


# expected levels

def test_level_at_plus_63_75_saturates_to_127():
    assert level(2040) == 127


def test_level_at_minus_64_25_saturates_to_minus_128():
    assert level(-2056) == -128


@pytest.mark.parametrize("total, expected", [
    (2039, 127), (2031, 127), (2024, 127), (2023, 126),
    (-2055, -128), (-2048, -128), (-2040, -128), (-2039, -127),
    (8, 1), (-8, -1), (7, 0), (-7, 0), (0, 0),
])
def test_level_rounding_near_the_ends(total, expected):
    assert level(total) == expected


def test_level_set_order_follows_transition_index():
    kernel = (0, 160, 0, 0, 0, 0, 0)
    assert level_set(kernel) == (-10, 10, -10, 10, -10, 10, -10, 10)
    kernel = (0, 0, 0, 160, 0, 0, 0)
    assert level_set(kernel) == (-10, -10, -10, -10, 10, 10, 10, 10)


def test_kernel_sum_regressors():
    kernel = (1, 2, 4, 8, 16, 32, 64)
    # tr = 5: b(t) = 1, b(t-1) = 0, b(t-2) = 1, so s0 = 1, s1 = -1, s2 = 1
    assert kernel_sum(kernel, 5) == 1 + 2 - 4 + 8 - 16 - 32 + 64


# LMS update

def test_lms_update_by_hand():
    kernel = (10, 100, -50, 20, 0, 0, 0)
    # tr = 6: s0 = -1, s1 = 1, s2 = 1
    total = 10 - 100 - 50 + 20
    sample = 3
    error = 32 * sample - total
    updated, record = lms_update(kernel, sample, 6, 4)
    q = rnd_shift(error, 4)
    assert record.error == error
    assert updated == (10 + q, 100 - q, -50 + q, 20 + q, -q, q, -q)


def test_lms_tie_rounds_away_from_zero():
    kernel = (-16, 0, 0, 0, 0, 0, 0)
    updated, _ = lms_update(kernel, 0, 0, 5)
    assert updated[0] == -15
    kernel = (16, 0, 0, 0, 0, 0, 0)
    updated, _ = lms_update(kernel, 0, 0, 5)
    assert updated[0] == 15


def test_term_at_plus_2047_with_positive_update_stays():
    kernel = (0, 2047, 1000, 0, 0, 0, 0)
    # tr = 1 has s0 = +1, so a sample above S(1) = 1047 raises h1
    updated, record = lms_update(kernel, 63, 1, 2)
    assert record.step[1] > 0
    assert updated[1] == 2047
    assert record.saturated_terms()[0][:2] == (1, 2047)


def test_term_at_minus_2048_with_negative_update_stays():
    kernel = (-1000, -2048, 0, 0, 0, 0, 0)
    # tr = 0 has s0 = -1, so a sample above S(0) = 1048 lowers h1
    updated, record = lms_update(kernel, 40, 0, 0)
    assert record.step[1] < 0
    assert updated[1] == -2048


def test_mu_zero_takes_the_full_error():
    kernel = (0,) * 7
    updated, record = lms_update(kernel, -5, 7, 0)
    assert updated[0] == -160
    assert record.error == -160


# branch metrics and LLRs

@pytest.mark.parametrize("sample, lvl, expected", [
    (0, 0, 0),
    (2, 0, 0),
    (3, 0, 1),
    (-3, 0, 1),
    (4, 0, 1),
    (-64, 127, 63),
    (63, -128, 63),
    (11, 0, 8),
    (12, 0, 9),
])
def test_branch_metric(sample, lvl, expected):
    assert branch_metric(sample, lvl) == expected


def test_branch_metric_round_and_saturate():
    for sample in range(-64, 64):
        for lvl in range(-128, 128):
            d = 2 * sample - lvl
            exact = d * d / 64
            got = branch_metric(sample, lvl)
            assert got == min(63, rnd_shift(d * d, 6))
            assert got == 63 or abs(got - exact) <= 0.5


@pytest.mark.parametrize("difference, expected", [
    (0, 0), (1, 1), (-1, -1), (3, 2), (-3, -2), (2, 1), (-2, -1),
    (61, 31), (62, 31), (63, 31), (-63, -31), (-567, -31), (567, 31),
])
def test_llr_rounding_and_saturation(difference, expected):
    sums = [difference, 0, 1000, 1000, 1000, 1000, 1000, 1000]
    assert llr_from_sums(sums) == expected


def test_fields_round_trip():
    for bits in (6, 7, 8, 9, 12):
        for value in range(-(1 << (bits - 1)), 1 << (bits - 1)):
            assert from_field(to_field(value, bits), bits) == value
    assert modulo_signed(515 - 505, 9) == 10
    assert modulo_signed(3 - 505, 9) == 10


def test_to_field_refuses_a_value_that_does_not_fit():
    with pytest.raises(AssertionError):
        to_field(64, 6)
