"""Model values of the pivot reciprocal for the value 0 and every mantissa from 2^14 to 2^16 - 1."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import mimo_model as model  # noqa: E402

ROUNDING_SPAN = 1 << 17


def step_sum(estimate, mantissa):
    """The sum that the step rounds, e (3 * 2^16 - product) + 2^16, as the RTL forms it."""
    square = model.rhu(estimate * estimate, 16)
    product = model.rhu(mantissa * square, 14)
    return estimate * (3 * (1 << 16) - product) + (1 << 16)


def main():
    values = [0] + list(range(1 << 14, 1 << 16))
    lines = []
    largest = 0
    hits = 0
    for value in values:
        mantissa, power = model.normalize(value)
        seed = model.RSQRT_SEED[(mantissa >> 10) - 16] if mantissa else 0
        first = model.newton_step(seed, mantissa)
        second = model.newton_step(first, mantissa)
        inverse, _, _ = model.reciprocal(value)
        assert power == 0 and inverse == model.usat(model.rhu(second * second, 16), 16)

        # The RTL's sum is never negative here, so its low 17 bits are the residue.
        residue = step_sum(first, mantissa) % ROUNDING_SPAN
        if residue == ROUNDING_SPAN - 1:
            hits += 1
        else:
            largest = max(largest, residue)
        lines.append(f"{first:04x}{second:04x}{inverse:04x}{mantissa:04x}")

    with open(sys.argv[1], "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"model: {len(values)} values, {hits} second-step sums at 2^17 - 1, largest other residue {largest}")
    return 1 if hits else 0


if __name__ == "__main__":
    sys.exit(main())
