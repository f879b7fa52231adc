"""Compare a rate stream's measured cycles per data cell with the bound that the interface states.

    rate_bound.py LANES PAIR COSTS LOG

PAIR is the stream's constellation pair (qpsk_16qam and so on), COSTS the NAME.cost file that
scripts/rate_cases.py wrote, and LOG the simulator's log with the probe's RATE line. The bound is the
average, over the data cells that the probe measures, of the larger of the lanes' figure and the cell's
cost with the pilots after it. The lanes' figure is (M1 + M2) / LANES, and at least 17 / 8 cycles, the
result FIFO's eight entries held about 17 cycles each. The bound allows one cycle over the probe's
window, whose ends fall anywhere within the lanes' repeating pattern of cycles. Prints one line, "rate: lanes LANES STREAM
MEASURED BOUND", and exits 1 where the measurement exceeds the bound or a file can't be read.
"""

import os
import re
import sys

POINTS = {"qpsk": 4, "16qam": 16, "64qam": 64, "256qam": 256}
# the probe skips the first 50 output transfers, and each interval that it counts ends at a cell
SKIPPED = 50
FIFO_FLOOR = 17 / 8


def fail(message):
    print("rate-bound: " + message)
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: rate_bound.py LANES PAIR COSTS LOG")
    lanes, pair, cost_path, log_path = int(sys.argv[1]), sys.argv[2], sys.argv[3], sys.argv[4]
    first, second = pair.split("_")
    lane_cycles = max((POINTS[first] + POINTS[second]) / lanes, FIFO_FLOOR)
    with open(cost_path) as handle:
        costs = [int(line) for line in handle if not line.startswith("#")]
    with open(log_path) as handle:
        found = re.findall(r"^RATE ([0-9.]+) cycles per cell over ([0-9]+) cells", handle.read(), re.M)
    if len(found) != 1:
        fail("%s: no single RATE line" % log_path)
    measured, intervals = float(found[0][0]), int(found[0][1])
    # interval k lies between output transfers k - 1 and k, and the cell k - 1 with its pilots sets it
    counted = costs[SKIPPED:SKIPPED + intervals]
    if len(counted) != intervals or SKIPPED + intervals + 1 != len(costs):
        fail("%s: %d intervals measured, %d cells in the stream" % (log_path, intervals, len(costs)))
    bound = (sum(max(lane_cycles, cost) for cost in counted) + 1) / intervals
    stream = os.path.basename(cost_path)[:-len(".cost")]
    print("rate: lanes %d %s %.3f %.3f" % (lanes, stream, measured, bound))
    if measured > bound:
        fail("lanes %d %s: %.3f cycles per cell measured, above the bound of %.3f" % (lanes, stream, measured, bound))


if __name__ == "__main__":
    main()
