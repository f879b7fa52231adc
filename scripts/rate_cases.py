"""Write the streams of the rate measurement (make rate-figures) into a folder of the build.

Each stream is named PAIR-ORDER-SEED (qpsk_16qam-random-1, say). It configures one constellation pair
at Dx 4 and Dy 2, or at the grid that ORDER names after a plus sign (one_word+dx16dy4), primes the
memory and sends 400 data cells in the carrier order that ORDER gives, some with the pilots of a later
symbol between them. The expected outputs come from the reference model, so the bench checks every
cell while the probe counts the cycles. The orders:

- word: carriers 0 to 28 in turn (LAST_COLUMN 7), so that the cells stay within one SRAM word
- rising_A_B: carriers rising by A to B
- random: carriers drawn at random over the band
- one_word: each cell at a column 8w + j (j from 0 to 6, a fraction above zero), in a word other than the
  cell before it, so that it reads one SRAM word
- word_end: each cell at a column 8w + 7 with a fraction above zero, at least two words from the cell
  before it, so that it reads two SRAM words
- pilot_K_ORDER: the data of ORDER (one_word, word_end or rising_1_3) with one pilot of symbol n + Dy
  after every K data cells, in the pilots' column order
- burst_K_ORDER: the data of ORDER with K pilots of symbol n + Dy after every data cell
- symbol_ORDER: the data of ORDER with every pilot of symbol n + Dy after the 200th data cell
- last_pilot_L: LAST_COLUMN L, as many data cells of each symbol n, within columns 0 to 6, as symbol
  n + Dy has pilots, each followed by the next of them, so that one pilot in every symbol is the last;
  its two entries lie in two words at L = 9 and in one word at L = 13
- last_pair_L: as last_pilot_L, with one data cell fewer in each symbol, so that the last pilot directly
  follows the one before it

Beside each case it writes NAME.cost, one line a data cell: the bound on the cycles for which the cell
and the pilots after it, up to the next data cell, hold interpolation, from the costs that
*Chrysolite-MIMO interface*, section *Latency and rate*, states. scripts/rate_bound.py reads it.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import make_cases as cases  # noqa: E402

CELLS = 400
CODES = {"qpsk": 0, "16qam": 1, "64qam": 2, "256qam": 3}

# The interface's cost bounds, in cycles. A data cell holds interpolation for 5 cycles where its columns
# lie in one SRAM word and 9 where they lie in two (fewer where the words are held). Of the pilots
# between two data cells, one that opens a run and yields no entry costs 4; the first that yields an
# entry costs the drain, 14 for one entry and 15 or 19 for the last pilot of a symbol, whose two entries
# lie in one word or in two; each later entry in the same gap costs 1 in the word of the entry before
# it and 5 in another word.
DATA_COST = {0: 5, 1: 5, 2: 9}
FIRST_PILOT_COST = 4
DRAIN_COST = {1: 14, "last_one_word": 15, "last_two_words": 19}
ENTRY_SAME_WORD = 1
ENTRY_OTHER_WORD = 5


def data_words(carrier, last_column, dx):
    """SRAM words of the columns that a data cell at carrier uses."""
    column, fraction = carrier // dx, carrier % dx
    columns = [column] if fraction == 0 or column >= last_column else [column, column + 1]
    return len({c // 8 for c in columns})


def pilot_entries(columns, index, last_column, dy):
    """Columns of the entries that the index-th pilot of a symbol with these refreshed columns yields."""
    column = columns[index]
    entries = [] if index == 0 else [columns[index - 1]]
    if column + dy > last_column:
        entries.append(column)
    return entries


def random_words(stream, count, top, gap):
    """count SRAM words from 0 to top, each at least gap words from the one before."""
    words = [stream.rng.randint(0, top)]
    while len(words) < count:
        word = stream.rng.randint(0, top)
        if abs(word - words[-1]) >= gap:
            words.append(word)
    return words


def carriers(stream, order, top_column):
    dx = stream.dx
    top = top_column * dx
    if order == "word":
        return [n % (top + 1) for n in range(CELLS)]
    if order == "random":
        return stream.rng.sample(range(top + 1), CELLS)
    if order == "one_word":
        return [(8 * w + stream.rng.randint(0, 6)) * dx + stream.rng.randint(1, dx - 1)
                for w in random_words(stream, CELLS, (top_column - 7) // 8, 1)]
    if order == "word_end":
        return [(8 * w + 7) * dx + stream.rng.randint(1, dx - 1)
                for w in random_words(stream, CELLS, (top_column - 8) // 8, 2)]
    steps = [int(part) for part in order.split("_")[1:]]
    low, high = steps[0], steps[-1]
    found, carrier = [], 0
    while len(found) < CELLS and carrier <= top:
        found.append(carrier)
        carrier += stream.rng.randint(low, high)
    return found


class Costs:
    """Bound on the cost of each data cell with the pilots after it, in the order that they are sent."""

    def __init__(self, stream):
        self.stream = stream
        self.entry_word = None
        self.lines = []

    def pilot(self, columns, index):
        entries = pilot_entries(columns, index, self.stream.last_column, self.stream.dy)
        if not self.lines:
            return
        if not entries:
            cost = FIRST_PILOT_COST
        elif self.entry_word is None:
            kind = 1 if len(entries) == 1 else "last_one_word"
            if len(entries) == 2 and entries[0] // 8 != entries[1] // 8:
                kind = "last_two_words"
            cost = DRAIN_COST[kind]
        else:
            cost, word = 0, self.entry_word
            for entry in entries:
                cost += ENTRY_SAME_WORD if entry // 8 == word else ENTRY_OTHER_WORD
                word = entry // 8
        if entries:
            self.entry_word = entries[-1] // 8
        self.lines[-1] += cost

    def data(self, carrier):
        self.lines.append(DATA_COST[data_words(carrier, self.stream.last_column, self.stream.dx)])
        self.entry_word = None


def build(pair, order_name, seed):
    stream = cases.Stream(seed)
    dx, dy = 4, 2
    if "+" in order_name:
        order_name, grid = order_name.split("+")
        dx, dy = (int(part) for part in grid[2:].split("dy"))
    if order_name.startswith(("last_pilot_", "last_pair_")):
        last_column = int(order_name.rsplit("_", 1)[1])
    elif order_name == "word":
        last_column = 7
    else:
        last_column = 1727
    stream.configure_pilots(dx, dy, last_column)
    stream.configure_detection(*(CODES[name] for name in pair.split("_")))
    symbol = cases.prime(stream, 0)
    stream.pilots(symbol)
    costs = Costs(stream)
    data_symbol = (symbol - dy + 1) & 0xFF
    if order_name.startswith(("last_pilot_", "last_pair_")):
        pair_last = order_name.startswith("last_pair_")
        n, index = data_symbol, 0
        for cell in range(CELLS):
            pilot_symbol = (n + dy) & 0xFF
            columns = stream.pilot_columns(pilot_symbol)
            carrier = stream.rng.randint(0, 6) * dx + stream.rng.randint(1, dx - 1)
            stream.data(n, carrier, first=int(cell == 0))
            costs.data(carrier)
            for _ in range(2 if pair_last and index == len(columns) - 2 else 1):
                stream.pilot(pilot_symbol, columns[index])
                costs.pilot(columns, index)
                index += 1
            if index == len(columns):
                n, index = (n + 1) & 0xFF, 0
        return stream, costs
    pilot_symbol = (data_symbol + dy) & 0xFF
    columns = stream.pilot_columns(pilot_symbol)
    every, burst, order = 0, 1, order_name
    if order_name.startswith("pilot_"):
        every, order = order_name.split("_", 2)[1:]
        every = int(every)
    if order_name.startswith("burst_"):
        burst, order = order_name.split("_", 2)[1:]
        every, burst = 1, int(burst)
    if order_name.startswith("symbol_"):
        order = order_name.split("_", 1)[1]
        every, burst = CELLS // 2, len(columns)
    sent = 0
    for index, carrier in enumerate(carriers(stream, order, last_column)):
        stream.data(data_symbol, carrier, first=int(index == 0))
        costs.data(carrier)
        if every and (index + 1) % every == 0:
            for _ in range(burst):
                if sent < len(columns):
                    stream.pilot(pilot_symbol, columns[sent])
                    costs.pilot(columns, sent)
                    sent += 1
    return stream, costs


def main():
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    for name in sys.argv[2:]:
        pair, order_name, seed = name.rsplit("-", 2)
        stream, costs = build(pair, order_name, int(seed))
        cases.write_case(directory, name, stream, "rate stream " + name)
        with open(os.path.join(directory, name + ".cost"), "w") as handle:
            handle.write("# %s: bound on each data cell's own cost in cycles, from scripts/rate_cases.py\n" % name)
            handle.write("".join("%d\n" % line for line in costs.lines))


if __name__ == "__main__":
    main()
