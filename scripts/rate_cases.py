"""Write the streams of the rate measurement (make rate-figures) into a folder of the build.

Each stream configures one constellation pair, primes the memory and sends 400 data cells of one symbol
back to back, in the carrier order that its name gives. The expected outputs come from the reference
model, so the bench checks every cell while the probe counts the cycles.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import make_cases as cases  # noqa: E402

CELLS = 400
PAIRS = {"qpsk_qpsk": (0, 0), "qpsk_16qam": (0, 1), "16qam_qpsk": (1, 0), "16qam_16qam": (1, 1)}

# carrier order: (last column, order, smallest and largest step between carriers)
ORDERS = {
    "word": (7, "cyclic", None),
    "rising_1_3": (1727, "rising", (1, 3)),
    "rising_4": (1727, "rising", (4, 4)),
    "rising_16": (1727, "rising", (16, 16)),
    "rising_20_100": (1727, "rising", (20, 100)),
    "random": (1727, "random", None),
}


def carriers(stream, order, step, top):
    if order == "cyclic":
        return [n % (top + 1) for n in range(CELLS)]
    if order == "random":
        return stream.rng.sample(range(top + 1), CELLS)
    found, carrier = [], 0
    while len(found) < CELLS and carrier <= top:
        found.append(carrier)
        carrier += stream.rng.randint(*step)
    return found


def build(pair, order_name, seed):
    last_column, order, step = ORDERS[order_name]
    stream = cases.Stream(seed)
    stream.configure_pilots(4, 2, last_column)
    stream.configure_detection(*PAIRS[pair])
    symbol = cases.prime(stream, 0)
    stream.pilots(symbol)
    for index, carrier in enumerate(carriers(stream, order, step, last_column * 4)):
        stream.data((symbol - 1) & 0xFF, carrier, first=int(index == 0))
    return stream


def main():
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    for name in sys.argv[2:]:
        pair, order_name, seed = name.rsplit("-", 2)
        cases.write_case(directory, name, build(pair, order_name, int(seed)), "rate stream " + name)


if __name__ == "__main__":
    main()
