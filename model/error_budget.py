#!/usr/bin/env python3
# ---------------------------------------------------------------
# error_budget.py               Precision of the coefficient word formats
# ---------------------------------------------------------------

import itertools
import math
import sys

import gen_cases
import rsmp_model as model

LIMIT = 1.0 / 128
GRID = 16
SAMPLED_COLUMNS = 400
STATE_UNIT = 2.0 ** -model.STATE_FRACTION_BITS


def stepped_segment(word, groups):
    """Values of one segment as the hardware steps them, in pixels."""
    state = model.load_word(word)
    values = []
    for _ in range(groups):
        values.extend(row * STATE_UNIT for row in model.group_row_states(state))
        state = model.step_group(state)
    return values


def segment_error(differences, groups):
    rows = 4 * groups
    fields = gen_cases.quantize_segment(differences, rows)
    stepped = stepped_segment(model.pack_coefficient_word(*fields), groups)
    a0, a1, a2, a3 = differences
    return max(abs(stepped[t] - (a0 + a1 * t + a2 * math.comb(t, 2) + a3 * math.comb(t, 3)))
               for t in range(rows))


def grid_bound(groups):
    """Worst stepping error over every cubic whose first value is on the 14.6 grid.

    With V exact, the error depends only on the fractions of D1, D2 and D3
    in their LSBs. The host tries fixed neighbours of the floors and the best
    D1, so inside one grid cell it does at least as well as the choice made
    at the cell's centre, whose error moves by at most the Lipschitz figure
    below per LSB of fraction. The centre's worst plus that margin bounds
    the whole cube.
    """
    rows = 4 * groups
    worst = 0.0
    centres = [(index + 0.5) / GRID for index in range(GRID)]
    for first, second, third in itertools.product(centres, repeat=3):
        differences = (1000.0, first * gen_cases.D1_UNIT, second * gen_cases.D2_UNIT,
                       third * gen_cases.D3_UNIT)
        worst = max(worst, segment_error(differences, groups))
    lipschitz = (gen_cases.D1_UNIT * (rows - 1) + gen_cases.D2_UNIT * math.comb(rows - 1, 2)
                 + gen_cases.D3_UNIT * math.comb(rows - 1, 3))
    return worst, worst + lipschitz / (2 * GRID)


def sampled_columns():
    """Warps of the case generator's two kinds, checked against the limits."""
    draw = gen_cases.Draw(2024)
    for index in range(SAMPLED_COLUMNS):
        x_row0 = 40.0 + draw.uniform(0.0, 1.0)
        if index % 2:
            start = gen_cases.smooth_parameters(draw)
            end = gen_cases.smooth_parameters(draw)
            yield gen_cases.smooth_column(start, end, draw.uniform(0.0, 1.0), x_row0)
        else:
            yield gen_cases.segment_column(draw, x_row0)


def sampled_errors():
    worst_state = 0.0
    worst_coordinate = 0.0
    zero_offsets = ([0] * model.INKS, [0] * model.INKS)
    for x_functions, y_functions in sampled_columns():
        words = gen_cases.encode_column(x_functions, y_functions)
        coordinates = model.warp_coordinates(words)
        gen_cases.check_limits([coordinates], 36, gen_cases.columns_needed([coordinates], [0]),
                               zero_offsets, None, False)
        x_states, y_states = model.warp_states(words)
        for row in range(model.OUTPUT_ROWS):
            segment = min(row // 32, 3)
            for functions, states, axis in ((x_functions, x_states, 0), (y_functions, y_states, 1)):
                exact = functions[segment](row)

                # The state is measured from the cubic through V, since V has the coordinate's own grid
                start = gen_cases.SEGMENT_STARTS[segment]
                value = model.unpack_coefficient_word(words[2 * segment + axis])[0] / 64.0
                shift = value - functions[segment](start)
                worst_state = max(worst_state, abs(states[row] * STATE_UNIT - (exact + shift)))
                worst_coordinate = max(worst_coordinate, abs(coordinates[row][axis] / 64.0 - exact))
    return worst_state, worst_coordinate


def main():
    bound = 0.0
    for groups in sorted(set(model.SEGMENT_GROUPS), reverse=True):
        worst, cube = grid_bound(groups)
        bound = max(bound, cube)
        print(f"error_budget: segment of {4 * groups} rows, worst stepping error {worst:.6f} px "
              f"on a {GRID}^3 grid, {cube:.6f} px over all cubics")

    state, coordinate = sampled_errors()
    print(f"error_budget: {SAMPLED_COLUMNS} sampled columns, worst stepping error {state:.6f} px, "
          f"worst 14.6 coordinate error {coordinate:.6f} px")

    # Coordinates add V rounding (1/128) and truncation to 1/64 to the stepping error
    coordinate_limit = 1.0 / 64 + 1.0 / 128 + bound
    failed = bound >= LIMIT or state > bound or coordinate >= coordinate_limit
    print(f"error_budget: stepping error bound {bound:.6f} px against {LIMIT:.6f} px (1/128), "
          f"coordinate error below {coordinate_limit:.6f} px: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
