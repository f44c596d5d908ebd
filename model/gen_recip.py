#!/usr/bin/env python3
"""Reciprocal coefficients for mdet_recip

Fits a cubic minimax polynomial to 1/(1+x) on each quarter of [0,1) by the
Remez exchange, quantizes the coefficients and prints them as the table that
model/mdet_model.py and rtl/mdet_recip.sv carry.
"""

import numpy as np

SEGMENTS = 4
DEGREE = 3
COEF_FRAC = 16
T_BITS = 15


def target(segment, u):
    return 1.0 / (1.0 + (segment + u) / SEGMENTS)


def remez(segment, iterations=30):
    n = DEGREE + 2
    nodes = 0.5 - 0.5 * np.cos(np.pi * np.arange(n) / (n - 1))
    grid = np.linspace(0.0, 1.0, 20001)
    coef = None
    for _ in range(iterations):
        matrix = np.zeros((n, n))
        for row, u in enumerate(nodes):
            matrix[row, :DEGREE + 1] = [u ** p for p in range(DEGREE + 1)]
            matrix[row, DEGREE + 1] = (-1) ** row
        solution = np.linalg.solve(matrix, target(segment, nodes))
        coef = solution[:DEGREE + 1]
        error = np.polyval(coef[::-1], grid) - target(segment, grid)
        # move each node to the local extremum of the error
        sign_change = np.where(np.diff(np.sign(error)) != 0)[0]
        edges = [0] + list(sign_change + 1) + [len(grid)]
        if len(edges) - 1 != n:
            break
        nodes = np.array([grid[start + np.argmax(np.abs(error[start:stop]))]
                          for start, stop in zip(edges[:-1], edges[1:])])
    return coef


def quantized():
    table = []
    for segment in range(SEGMENTS):
        coef = remez(segment)
        table.append([int(round(c * (1 << COEF_FRAC))) for c in coef])
    return table


if __name__ == "__main__":
    for segment, row in enumerate(quantized()):
        print(f"segment {segment}: c0..c3 = {row}")
