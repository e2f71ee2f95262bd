#!/usr/bin/env python3
import argparse
from pathlib import Path

import numpy as np

SAMPLE_RATE_MHZ = 4800.0
COMB_RATE_MHZ = SAMPLE_RATE_MHZ / 4
GRID_MHZ = SAMPLE_RATE_MHZ / 256
HALF_GRID_MHZ = GRID_MHZ / 2
DECIMATIONS = [2 ** exponent for exponent in range(3, 10)]

EDGE_LOSS_DB = 3.0
ALIAS_DB = 60.0
STEP_MHZ = 0.001
TABLE_ROWS = 11


def dirichlet(freq, length, rate):
    x = np.pi * np.asarray(freq, dtype=float) / rate
    numerator = np.sin(length * x)
    denominator = length * np.sin(x)
    # at multiples of the rate both vanish and the moving sum has full gain
    safe = np.abs(denominator) > 1e-12
    ratio = np.where(safe, numerator / np.where(safe, denominator, 1.0), 1.0)
    return np.abs(ratio)


def response(freq, decimation):
    comb = dirichlet(freq, 4, SAMPLE_RATE_MHZ) ** 3
    recursive = dirichlet(freq, decimation, COMB_RATE_MHZ) ** 3
    return comb * recursive


def strongest_alias(freq, decimation):
    freq = np.asarray(freq, dtype=float)
    folded_rate = COMB_RATE_MHZ / decimation
    images = int(np.ceil(SAMPLE_RATE_MHZ / folded_rate))
    shifts = np.arange(-images, images + 1)
    shifts = shifts[shifts != 0] * folded_rate
    worst = np.zeros_like(freq)
    for start in range(0, shifts.size, 64):
        source = freq[np.newaxis, :] + shifts[start:start + 64, np.newaxis]
        inside = np.abs(source) <= SAMPLE_RATE_MHZ / 2
        gain = np.where(inside, response(source, decimation), 0.0)
        worst = np.maximum(worst, gain.max(axis=0))
    return worst


def decibels(ratio):
    return 20.0 * np.log10(np.maximum(ratio, 1e-15))


def edges(offsets, decimation):
    half_width = COMB_RATE_MHZ / decimation / 4
    return offsets - half_width, offsets + half_width


def centre_alias(offsets, decimation):
    return decibels(strongest_alias(offsets, decimation) / response(offsets, decimation))


def edge_alias(offsets, decimation):
    lower, upper = edges(offsets, decimation)
    return np.maximum(
        decibels(strongest_alias(lower, decimation) / response(lower, decimation)),
        decibels(strongest_alias(upper, decimation) / response(upper, decimation)),
    )


def edge_loss(offsets, decimation):
    lower, upper = edges(offsets, decimation)
    return decibels(response(lower, decimation)), decibels(response(upper, decimation))


def reachable(decimation):
    offsets = np.arange(0.0, HALF_GRID_MHZ + STEP_MHZ / 2, STEP_MHZ)
    edge = np.minimum(*edge_loss(offsets, decimation))
    edge_pass = edge >= edge[0] - EDGE_LOSS_DB
    alias_pass = centre_alias(offsets, decimation) <= -ALIAS_DB
    failures = np.flatnonzero(~(edge_pass & alias_pass))
    if failures.size == 0:
        return HALF_GRID_MHZ, "none within the half grid"
    first = failures[0]
    if not alias_pass[first] and not edge_pass[first]:
        binding = "both"
    elif not alias_pass[first]:
        binding = "centre alias"
    else:
        binding = "edge loss"
    return offsets[max(first - 1, 0)], binding


def format_db(value):
    if value <= -200:
        return "below -200"
    return f"{value:.1f}"


def megahertz(value):
    return f"{value:.7f}".rstrip("0").rstrip(".")


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def decimation_section(decimation, limit):
    output_rate = SAMPLE_RATE_MHZ / (8 * decimation)
    span = min(HALF_GRID_MHZ, 2 * limit)
    offsets = list(np.linspace(0.0, span, TABLE_ROWS))
    if limit < HALF_GRID_MHZ:
        offsets.append(limit)
    offsets = np.array(sorted(set(round(value, 6) for value in offsets)))
    lower, upper = edge_loss(offsets, decimation)
    centre = centre_alias(offsets, decimation)
    outer = edge_alias(offsets, decimation)

    rows = []
    for index, offset in enumerate(offsets):
        label = f"{offset:.4f}"
        if limit < HALF_GRID_MHZ and abs(offset - limit) < 1e-9:
            label = f"**{offset:.3f}** (limit)"
        rows.append([
            label,
            format_db(lower[index]),
            format_db(upper[index]),
            format_db(centre[index]),
            format_db(outer[index]),
            "yes" if offset <= limit + 1e-9 else "no",
        ])

    title = f"R = {decimation}"
    lines = [title, "-" * len(title), ""]
    lines.append(
        f"Total decimation {8 * decimation}, output rate {megahertz(output_rate)} MHz, "
        f"window half-width {megahertz(output_rate / 2)} MHz."
    )
    lines.append("")
    lines += list_table(
        ["Offset (MHz)", "Lower edge (dB)", "Upper edge (dB)", "Centre alias (dB)",
         "Edge alias (dB)", "Reachable"],
        rows,
    )
    return lines


def document():
    limits = {decimation: reachable(decimation) for decimation in DECIMATIONS}
    zero = np.array([0.0])
    centred_edge = float(edge_loss(zero, DECIMATIONS[0])[0][0])
    centred_alias = float(edge_alias(zero, DECIMATIONS[-1])[0])
    limited = [decimation for decimation in DECIMATIONS if limits[decimation][0] < HALF_GRID_MHZ]
    alias_at_limit = [float(edge_alias(np.array([limits[decimation][0]]), decimation)[0])
                      for decimation in limited]
    alias_range = f"{-max(alias_at_limit):.1f}"
    if f"{min(alias_at_limit):.1f}" != f"{max(alias_at_limit):.1f}":
        alias_range = f"{-max(alias_at_limit):.1f} to {-min(alias_at_limit):.1f}"
    review_case = float(edge_loss(np.array([9.0]), 64)[1][0])

    lines = [
        ".. generated by scripts/offset_limit.py; run the script again after a change "
        "to the decimation plan instead of editing this file",
        "",
        "Reachable window offset",
        "=======================",
        "",
        "The coarse LO table holds 64 words of four samples, so the coarse LO repeats every "
        f"256 samples and can only be set to a multiple of {megahertz(GRID_MHZ)} MHz. A window "
        f"centre therefore lies up to {megahertz(HALF_GRID_MHZ)} MHz from the nearest grid "
        "point, and the driver picks that point. The fine NCO removes the remaining offset "
        "only after decimation, so the window passes the parallel-input comb and the "
        "recursive integrator-comb off centre. This page gives, for each decimation R of "
        "the recursive stage, the largest offset from the grid at which the window still "
        "passes both stages. Offsets of either sign behave alike.",
        "",
        "Response",
        "--------",
        "",
        "Frequencies are taken relative to the coarse LO, after the mixer. The response of "
        "the two stages, normalized to a gain of 1 at 0 Hz, is",
        "",
        ".. code-block:: none",
        "",
        "   |H(f)| = |sin(4 pi f / fs) / (4 sin(pi f / fs))|^3",
        "          * |sin(R pi f / fc) / (R sin(pi f / fc))|^3",
        "",
        f"with fs = {megahertz(SAMPLE_RATE_MHZ)} MHz and fc = fs / 4 = "
        f"{megahertz(COMB_RATE_MHZ)} MHz. The recursive stage leaves at fr = fc / R, and the "
        "band filter decimates by 2 to the output rate fo = fs / (8 R). The window of an "
        "offset d spans d - fo / 2 to d + fo / 2, a half-width equal to the output "
        "bandwidth. A component at f + k fr, for any k other than 0 within the input band, "
        "lands on f after the recursive stage, and no later stage can separate the two.",
        "",
        "Criteria",
        "--------",
        "",
        "An offset is reachable when both of the following hold, and hold for every "
        "smaller offset too.",
        "",
        f"* Edge loss. The weaker window edge is at most {EDGE_LOSS_DB:g} dB below the "
        "edges of a window centred on the grid point. A centred window is already "
        f"{-centred_edge:.1f} dB down at its edges, and the band filter's taps correct "
        "that droop, so the criterion bounds the extra gain that an offset asks of them.",
        f"* Centre alias. The strongest component that lands on the window centre is at "
        f"least {ALIAS_DB:g} dB below the centre's own response. On the grid this alias "
        "falls in a null of the recursive stage, and an offset moves it out of the null.",
        "",
        "The tables also give the strongest alias at the window edges, relative to the "
        "edge's own response. Each table runs to twice the reachable offset or to the half "
        "grid, whichever is less. The edge alias comes from an order-3 stage that decimates to twice the "
        f"output rate. On the grid it is {-centred_alias:.1f} dB down, and at the reachable "
        f"offset of each R from {limited[0]} on it is {alias_range} dB down. A window used to "
        "its full width carries this alias at its edges whatever the coarse LO, so the "
        f"{ALIAS_DB:g} dB criterion is applied at the centre.",
        "",
        f"Offsets were searched in steps of {STEP_MHZ * 1000:g} kHz. At R = 64 and an offset "
        f"of 9 MHz the upper edge is {-review_case:.1f} dB down, the case of DR-5 in the "
        "design review.",
        "",
        "Summary",
        "-------",
        "",
    ]

    rows = []
    for decimation in DECIMATIONS:
        limit, binding = limits[decimation]
        reach = f"{limit:.3f}"
        if limit >= HALF_GRID_MHZ:
            reach = f"{HALF_GRID_MHZ:.3f}"
        rows.append([
            str(decimation),
            str(8 * decimation),
            megahertz(SAMPLE_RATE_MHZ / (8 * decimation)),
            reach,
            f"{100 * limit / HALF_GRID_MHZ:.0f}",
            binding,
        ])
    lines += list_table(
        ["R", "Total decimation", "Output rate (MHz)", "Reachable offset (MHz)",
         "Share of half grid (%)", "Binding criterion"],
        rows,
    )

    for decimation in DECIMATIONS:
        lines += decimation_section(decimation, limits[decimation][0])

    return "\n".join(lines).rstrip() + "\n"


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=root / "doc" / "offset_limit.rst")
    arguments = parser.parse_args()

    arguments.output.write_text(document())
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
