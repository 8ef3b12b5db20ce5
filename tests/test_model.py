import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import make_cases  # noqa: E402
import rsmp_model as model  # noqa: E402


def image(lines, value):
    return [[[value(line, strip, column) for column in range(512)]
             for strip in range(4)]
            for line in range(model.input_lines(lines))]


def flat_rows(lines, value):
    return [[value] * 30 for _ in range(model.patch_rows(lines))]


def fixed(pixels):
    return round(pixels * 256)


def only_phase(tap, coefficient):
    entries = [0] * 256
    for phase in range(16):
        entries[6 * phase + tap] = coefficient
    return entries


# coefficient tables

def test_default_table_is_linear_interpolation():
    entries = model.default_entries(6)
    assert entries[0:6] == [0, 0, 256, 0, 0, 0]
    assert entries[6 * 5:6 * 6] == [0, 0, 176, 80, 0, 0]
    assert entries[6 * 15:6 * 16] == [0, 0, 16, 240, 0, 0]
    assert all(value == 0 for value in entries[96:])


def test_default_horizontal_table_at_eight_taps():
    entries = model.default_entries(8)
    assert entries[128 + 8 * 3:128 + 8 * 4] == [0, 0, 0, 208, 48, 0, 0, 0]
    assert model.horizontal_table(entries, 8)[3][3] == 208
    assert len(model.held_entries(8)) == 96 + 128


def test_table_entries_are_signed_ten_bit():
    entries = [0] * 256
    entries[6 * 2 + 4] = 0x3FF
    entries[6 * 3 + 1] = 0x200
    table = model.vertical_table(entries)
    assert table[2][4] == -1
    assert table[3][1] == -512


# offsets

def test_centre_offset_top_rows_are_flat():
    rows = [[0x100] * 30, [0x200] * 30]
    assert model.centre_offsets(rows, 0)[0] == 64 * 0x100
    assert model.centre_offsets(rows, 31)[7] == 64 * 0x100


def test_centre_offset_is_linear_between_rows():
    rows = [[0x100] * 30, [0x200] * 30]
    assert model.centre_offsets(rows, 32)[0] == 16384
    assert model.centre_offsets(rows, 64)[0] == 24576
    assert model.centre_offsets(rows, 95)[29] == 1 * 0x100 + 63 * 0x200


def test_centre_offset_below_last_centre_is_flat():
    rows = [[0x100] * 30, [0x200] * 30]
    assert model.centre_offsets(rows, 96)[3] == 64 * 0x200
    assert model.centre_offsets(rows[:1], 50)[3] == 64 * 0x100


def test_offset_is_continuous_across_a_seam():
    centres = [16384, 32768] + [0] * 28
    assert model.offset_at(centres, 32) == 1 << 20
    assert model.offset_at(centres, 64) == 3 << 19
    assert model.offset_at(centres, 95) + (centres[1] - centres[0]) == 1 << 21
    assert model.offset_at(centres, 96) == 1 << 21


def test_offset_is_flat_beyond_outer_centres():
    centres = [-131072] + [0] * 28 + [131008]
    assert model.offset_at(centres, -16) == -8 << 20
    assert model.offset_at(centres, 31) == -8 << 20
    assert model.offset_at(centres, 1888) == 131008 * 64
    assert model.offset_at(centres, 1935) == 131008 * 64


def test_window_of_a_spread_of_two_is_exact():
    dy = [round((0.9 + 1.2 * patch / 29) * 16384) for patch in range(30)]
    assert model.line_window(dy) == (0, 2)


def test_window_of_a_negative_offset():
    assert model.line_window([-16384 * 8, -1]) == (-8, -1)


def test_offset_words_pack_two_patches():
    dx = [[-0x800, 0x7FF] + [0] * 28]
    dy = [[0x7FF, -0x800] + [0] * 28]
    words = model.offset_words(dx, dy)
    assert len(words) == 15
    assert words[0] == 0x0800_07FF_07FF_0800
    assert words[1:] == [0] * 14


# whole lines, hand-computed

def test_constant_image_gives_four_times_the_pixel():
    ref = image(1, lambda line, strip, column: 77)
    swath = model.resample(ref, flat_rows(1, 0x123), flat_rows(1, 0x0F7),
                           model.default_entries(), 1)
    assert all(pixel == 308 for lane in swath.lanes for pixel in lane[0])


def test_integer_dx_shifts_the_columns():
    ref = image(1, lambda line, strip, column: column // 2)
    swath = model.resample(ref, flat_rows(1, 0x100), flat_rows(1, 0),
                           model.default_entries(), 1)
    for strip in range(4):
        assert swath.lanes[strip][0][10] == 4 * ((10 + 17) // 2)
        assert swath.lanes[strip][0][479] == 4 * ((479 + 17) // 2)


def test_extreme_dx_reaches_the_guard_columns():
    ref = image(1, lambda line, strip, column: column // 2)
    low = model.resample(ref, flat_rows(1, -0x800), flat_rows(1, 0),
                         model.default_entries(), 1)
    high = model.resample(ref, flat_rows(1, 0x7FF), flat_rows(1, 0),
                          model.default_entries(), 1)
    assert low.lanes[0][0][0] == 4 * (8 // 2)
    # 7.996 is phase 15 between columns 23 and 24: (16 * 44 + 240 * 48 + 128) >> 8
    assert high.lanes[3][0][0] == 48


def test_half_pixel_dx_rounds_half_up():
    ref = image(1, lambda line, strip, column: column & 255)
    swath = model.resample(ref, flat_rows(1, 0x080), flat_rows(1, 0),
                           model.default_entries(), 1)
    # (128 * 4c + 128 * 4(c + 1) + 128) >> 8 = 4c + 2
    assert swath.lanes[1][0][100] == 4 * 116 + 2


def test_phase_is_truncated_to_four_bits():
    ref = image(1, lambda line, strip, column: 0 if column < 200 else 255)
    below = model.resample(ref, flat_rows(1, 0x00F), flat_rows(1, 0),
                           model.default_entries(), 1)
    above = model.resample(ref, flat_rows(1, 0x010), flat_rows(1, 0),
                           model.default_entries(), 1)
    assert below.lanes[0][0][183] == 0
    # phase 1 at column 199: (240 * 0 + 16 * 1020 + 128) >> 8 = 64
    assert above.lanes[0][0][183] == 64


def test_integer_dy_shifts_the_lines():
    ref = image(3, lambda line, strip, column: 3 * line)
    swath = model.resample(ref, flat_rows(3, 0), flat_rows(3, 0x200),
                           model.default_entries(), 3)
    assert swath.lanes[2][2][50] == 4 * 3 * (2 + 18)
    assert swath.windows == [(2, 2)] * 3


def test_vertical_rounding_is_half_up_and_floors_negative_sums():
    entries = only_phase(2, 1)
    entries_negative = only_phase(2, -1)
    for pixel, coefficients, expected in ((32, entries, 1), (31, entries, 0),
                                          (32, entries_negative, 0),
                                          (33, entries_negative, -1)):
        ref = image(1, lambda line, strip, column, pixel=pixel: pixel)
        columns = model.vertical_filter(ref, 0, [0] * 30,
                                        model.vertical_table(coefficients), 0)
        assert columns[100] == expected


def test_saturation_of_both_filters():
    ref = image(1, lambda line, strip, column: 255)
    high = model.resample(ref, flat_rows(1, 0), flat_rows(1, 0),
                          [511] * 96 + [0] * 160, 1)
    assert all(pixel == 1023 for pixel in high.lanes[1][0])
    table = model.vertical_table([511] * 96 + [0] * 160)
    assert model.vertical_filter(ref, 0, [0] * 30, table, 1)[7] == 1023
    table = model.vertical_table(only_phase(2, -512 & 0x3FF))
    assert model.vertical_filter(ref, 0, [0] * 30, table, 1)[7] == -1024


def test_negative_sum_saturates_to_black():
    entries = [0] * 256
    entries[2] = 256
    entries[3] = -512 & 0x3FF
    ref = image(1, lambda line, strip, column: 255 if column < 200 else 0)
    swath = model.resample(ref, flat_rows(1, 0), flat_rows(1, 0), entries, 1)
    # columns 198 and 199 filter to -1020, column 200 to 0
    assert swath.lanes[0][0][182] == 1020
    assert swath.lanes[0][0][183] == 0


def test_wide_spread_uses_the_last_lines_of_the_window():
    dy = [[0] * 29 + [0x300]]
    ref = image(1, lambda line, strip, column: 5 * line)
    swath = model.resample(ref, flat_rows(1, 0), dy, model.default_entries(), 1)
    assert swath.windows == [(0, 3)]
    assert swath.clamped
    assert swath.lanes[2][0][0] == 4 * 5 * 16
    # x = 1900 has dy = 3.0 and reads line 18 of the clamped window, not 19
    assert swath.lanes[3][0][460] == 4 * 5 * 18


def test_spread_of_two_is_not_clamped():
    dy = [[0] * 29 + [0x2FF]]
    ref = image(1, lambda line, strip, column: 5 * line)
    swath = model.resample(ref, flat_rows(1, 0), dy, model.default_entries(), 1)
    assert not swath.clamped
    # phase 15 of lines 18 and 19: (16 * 90 + 240 * 95 + 32) >> 6
    assert swath.lanes[3][0][460] == 379


@pytest.mark.parametrize("htaps", [4, 6, 8])
def test_half_pixel_at_every_filter_length(htaps):
    ref = image(1, lambda line, strip, column: column & 255)
    swath = model.resample(ref, flat_rows(1, 0x080), flat_rows(1, 0),
                           model.default_entries(htaps), 1, htaps=htaps)
    assert swath.lanes[0][0][0] == 4 * 16 + 2
    assert swath.lanes[3][0][479] == 4 * 239 + 2


def test_partial_swath_and_line_counts():
    ref = image(70, lambda line, strip, column: (line + column) & 255)
    swath = model.resample(ref, flat_rows(70, 0x040), flat_rows(70, -0x040),
                           model.default_entries(), 70, count=3)
    assert [len(lane) for lane in swath.lanes] == [3] * 4
    assert all(len(line) == 480 for lane in swath.lanes for line in lane)


def test_short_stimulus_is_refused():
    ref = image(4, lambda line, strip, column: 0)
    with pytest.raises(ValueError):
        model.resample(ref, flat_rows(4, 0), [], model.default_entries(), 4)
    with pytest.raises(ValueError):
        model.resample(ref[:-1], flat_rows(4, 0), flat_rows(4, 0),
                       model.default_entries(), 4)


def test_triangle_slopes_are_exactly_one_in_32():
    dx = make_cases.triangle(512, 1792)
    centres = model.centre_offsets([dx], 0)
    assert (min(dx), max(dx)) == (-1792, 1792)
    assert {abs(right - left) for left, right in zip(centres, centres[1:])} == {(1 << 20) // 32}
    assert model.offset_at(centres, 96) - model.offset_at(centres, 64) == 32 * ((1 << 20) // 32)


# status and event counts

def test_event_count_is_mapped_by_default():
    status = model.Status()
    status.cycle(raised=0b111)
    assert status.read(model.STATUS_ADDRESS) == 0b111
    assert status.read(model.EVENT_COUNT_ADDRESS) == 0x010101


def test_event_count_is_unmapped_in_release_1_2():
    status = model.Status(event_count=False)
    status.cycle(raised=0b111)
    assert status.read(model.STATUS_ADDRESS) == 0b111
    assert status.read(model.EVENT_COUNT_ADDRESS) is None


def test_event_counts_saturate_at_255():
    status = model.Status()
    for cycle in range(300):
        status.cycle(raised=0b101 if cycle < 260 else 0b010)
    assert status.counts == [255, 40, 255]
    assert status.read(model.EVENT_COUNT_ADDRESS) == 0xFF28FF
    assert status.read(model.EVENT_COUNT_ADDRESS | 3) == 0xFF28FF


def test_status_write_clears_its_counts_bit_by_bit():
    status = model.Status()
    for _ in range(3):
        status.cycle(raised=0b111)
    status.write(model.STATUS_ADDRESS, 0b010, 0b0001)
    assert status.read(model.STATUS_ADDRESS) == 0b101
    assert status.read(model.EVENT_COUNT_ADDRESS) == 0x030003
    status.write(model.STATUS_ADDRESS, 0b101, 0b1111)
    assert status.read(model.EVENT_COUNT_ADDRESS) == 0


def test_status_write_without_low_strobe_clears_nothing():
    status = model.Status()
    status.cycle(raised=0b110)
    status.write(model.STATUS_ADDRESS, 0b111, 0b1110)
    status.write(model.EVENT_COUNT_ADDRESS, 0xFFFFFFFF, 0b1111)
    assert status.read(model.STATUS_ADDRESS) == 0b110
    assert status.read(model.EVENT_COUNT_ADDRESS) == 0x010100


def test_event_in_the_cycle_of_its_clear_counts_one():
    status = model.Status()
    for _ in range(5):
        status.cycle(raised=0b010)
    status.write(model.STATUS_ADDRESS, 0b010, 0b0001, raised=0b010)
    assert status.read(model.STATUS_ADDRESS) == 0b010
    assert status.read(model.EVENT_COUNT_ADDRESS) == 0x000100


def test_clamped_lines_are_counted_line_by_line():
    # the last dy centre is 3.0 on row 0 and 2.0 on row 1, so lines 0 to 32 have a spread of 3 and the
    # later lines interpolate below 3
    ref = image(65, lambda line, strip, column: 0)
    dy = [[0] * 29 + [0x300], [0] * 29 + [0x200]]
    swath = model.resample(ref, flat_rows(65, 0), dy, model.default_entries(), 65, count=40)
    assert swath.windows[32] == (0, 3)
    assert swath.windows[33] == (0, 2)
    assert swath.clamped_lines == 33
    assert model.swath_events(swath) == 33
    assert model.swath_events(swath, event_count=False) is None


# access error of release 1.6

def test_access_error_is_absent_by_default():
    status = model.Status()
    assert status.request(0x010, False)
    assert status.request(model.COEF_ADDRESS, True, 0x155, 0b0001)
    assert status.read(model.STATUS_ADDRESS) == 0
    status.write(model.STATUS_ADDRESS, 0xF, 0b0001, raised=0b111)
    assert status.read(model.STATUS_ADDRESS) == 0b111


def test_each_slave_error_sets_access_error():
    for address, write, strobes in [(0x010, False, 0xF), (0x3FC, True, 0xF), (0x800, False, 0xF),
                                    (model.COEF_ADDRESS + 4, True, 0b0001),
                                    (model.COEF_ADDRESS + 0x3FC, True, 0b1110)]:
        status = model.Status(access_error=True)
        assert status.request(address, write, 0x155, strobes)
        assert status.read(model.STATUS_ADDRESS) == 0b1000
        assert status.read(model.EVENT_COUNT_ADDRESS) == 0


def test_answered_requests_leave_access_error():
    status = model.Status(access_error=True)
    for address, write, strobes in [(model.SWATH_LINES_ADDRESS, True, 0b0000),
                                    (model.PARAMETERS_ADDRESS, True, 0xF),
                                    (model.EVENT_COUNT_ADDRESS, True, 0xF),
                                    (model.COEF_ADDRESS + 8, True, 0b0011),
                                    (model.COEF_ADDRESS + 8, False, 0b0000),
                                    (model.STATUS_ADDRESS | 3, False, 0xF)]:
        assert not status.request(address, write, 0xFFF, strobes)
    assert status.read(model.STATUS_ADDRESS) == 0


def test_event_count_address_sets_access_error_only_in_release_1_2():
    status = model.Status(event_count=False, access_error=True)
    assert status.request(model.EVENT_COUNT_ADDRESS, False)
    assert status.read(model.STATUS_ADDRESS) == 0b1000


def test_access_error_clears_alone_and_with_the_others():
    status = model.Status(access_error=True)
    status.request(0x014, True)
    status.cycle(raised=0b110)
    status.write(model.STATUS_ADDRESS, 0b1000, 0b1110)
    assert status.read(model.STATUS_ADDRESS) == 0b1110
    status.write(model.STATUS_ADDRESS, 0b1000, 0b0001)
    assert status.read(model.STATUS_ADDRESS) == 0b0110
    status.request(0x014, False)
    status.write(model.STATUS_ADDRESS, 0xFFF, 0b0001)
    assert status.read(model.STATUS_ADDRESS) == 0
    assert status.read(model.EVENT_COUNT_ADDRESS) == 0


def test_access_error_set_wins_over_its_clear():
    status = model.Status(access_error=True)
    status.cycle(raised=0b1000)
    status.cycle(raised=0b1000, cleared=0b1000)
    assert status.read(model.STATUS_ADDRESS) == 0b1000


def test_access_error_leaves_the_event_cases():
    ref = image(65, lambda line, strip, column: 0)
    dy = [[0] * 29 + [0x300], [0] * 29 + [0x200]]
    swath = model.resample(ref, flat_rows(65, 0), dy, model.default_entries(), 65, count=40)
    assert model.swath_events(swath, access_error=True) == model.swath_events(swath) == 33
