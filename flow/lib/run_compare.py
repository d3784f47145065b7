#!/usr/bin/env python3
"""Figures of sign-off runs side by side, as an RST table for the run records.

usage: run_compare.py LABEL=build/signoff/RUN/report.json [LABEL=...] > table.rst
"""
import json
import sys

ROWS = [
    ('power_mw', 'power, mW', 2),
    ('clock_power_mw', 'clock trees and gates, mW', 2),
    ('sequential_power_mw', 'flops and SRAMs, mW', 2),
    ('combinational_power_mw', 'logic and buffers, mW', 2),
    ('pad_power_mw', 'pads, mW', 2),
    ('setup_slack_func_slow_1p08V_125C_ns', 'setup, func, slow, ns', 3),
    ('setup_slack_func_typ_1p20V_25C_ns', 'setup, func, typ, ns', 3),
    ('setup_slack_func_fast_1p32V_m40C_ns', 'setup, func, fast, ns', 3),
    ('setup_slack_shift_slow_1p08V_125C_ns', 'setup, shift, slow, ns', 3),
    ('setup_slack_shift_typ_1p20V_25C_ns', 'setup, shift, typ, ns', 3),
    ('setup_slack_shift_fast_1p32V_m40C_ns', 'setup, shift, fast, ns', 3),
    ('hold_slack_func_slow_1p08V_125C_ns', 'hold, func, slow, ns', 3),
    ('hold_slack_func_typ_1p20V_25C_ns', 'hold, func, typ, ns', 3),
    ('hold_slack_func_fast_1p32V_m40C_ns', 'hold, func, fast, ns', 3),
    ('hold_slack_shift_slow_1p08V_125C_ns', 'hold, shift, slow, ns', 3),
    ('hold_slack_shift_typ_1p20V_25C_ns', 'hold, shift, typ, ns', 3),
    ('hold_slack_shift_fast_1p32V_m40C_ns', 'hold, shift, fast, ns', 3),
    ('clock_arrival_clk_core_func_slow_1p08V_125C_ns', 'clk_core arrival, slow, ns', 3),
    ('clock_arrival_clk_core_func_fast_1p32V_m40C_ns', 'clk_core arrival, fast, ns', 3),
    ('clock_arrival_p0_rx_clk_func_slow_1p08V_125C_ns', 'p0_rx_clk arrival, slow, ns', 3),
    ('clock_arrival_p1_rx_clk_func_slow_1p08V_125C_ns', 'p1_rx_clk arrival, slow, ns', 3),
    ('clock_arrival_tx_ref_clk_func_slow_1p08V_125C_ns', 'tx_ref_clk arrival, slow, ns', 3),
    ('clock_arrival_spi_sclk_func_slow_1p08V_125C_ns', 'spi_sclk arrival, slow, ns', 3),
    ('clock_skew_ns', 'clock skew, ns', 3),
    ('port_skew_ns', 'port register skew, ns', 3),
    ('clock_slew_ps', 'clock slew at flops, typ, ps', 1),
    ('wire_length_um', 'wire length, um', 0),
    ('vias', 'vias', 0),
    ('placed_cells', 'placed cells', 0),
    ('cell_area_um2', 'cell area, um2', 0),
    ('utilisation_pct', 'utilization, %', 1),
    ('ir_drop_mv', 'IR drop, mV', 3),
    ('drc_violations', 'DRC violations', 0),
]


def main():
    runs = []
    for argument in sys.argv[1:]:
        label, path = argument.split('=', 1)
        figures = json.load(open(path)).get('figures')
        if not figures:
            raise SystemExit('run compare: %s has no figures' % path)
        runs.append((label, figures))
    if not runs:
        raise SystemExit(__doc__)
    widths = [34] + [max(12, len(label)) for label, _ in runs]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(text.ljust(width) for text, width in zip(['figure'] + [label for label, _ in runs], widths)))
    print(rule)
    for key, title, digits in ROWS:
        cells = [title]
        for _, figures in runs:
            if key not in figures:
                raise SystemExit('run compare: a run has no figure %s' % key)
            cells.append('{:,.{}f}'.format(figures[key], digits))
        print('  '.join(text.ljust(width) for text, width in zip(cells, widths)))
    print(rule)


if __name__ == '__main__':
    main()
