#!/usr/bin/env python3
"""Writes a small ASAP7 GDS that breaks two metal rules of the flow's deck:
an M2 wire narrower than M2.W.1 and two wide M3 wires closer than M3.S.1."""

import argparse

import klayout.db as db

DBU = 0.00025


def box(left, bottom, right, top):
    return db.DBox(left, bottom, right, top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="file to write")
    parser.add_argument("--top", default="drc_bad")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell(args.top)
    m2 = layout.layer(20, 0)
    m3 = layout.layer(30, 0)

    # horizontal M2, 14 nm wide against 18 nm
    top.shapes(m2).insert(box(0.0, 0.0, 1.0, 0.014))

    # Two upright M3, 10 nm apart against 18 nm. They are 54 nm wide because
    # the deck's M3.S.1 passes a gap that touches an end under 36 nm long,
    # which two minimum-width wires of equal length would have.
    top.shapes(m3).insert(box(2.0, 1.0, 2.054, 2.0))
    top.shapes(m3).insert(box(2.064, 1.0, 2.118, 2.0))

    layout.write(args.gds)
    print(f"wrote {args.gds}: top {args.top}, one M2 wire 14 nm wide, two M3 wires 10 nm apart")


if __name__ == "__main__":
    main()
