#!/usr/bin/env python3
# SEC-DED code generator

import argparse
import itertools
import pathlib
import sys
import textwrap
import types

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_SEED = 1
DEFAULT_DRAWS = 13000

DATA_BITS = 16
CHECK_BITS = 8
ADDR_BITS = 27
LOW_BITS = 3
BEATS = 8
MASK64 = (1 << 64) - 1

# Address bit names, a[0] first
ADDR_NAMES = ([f"col[{i}]" for i in range(10)] + [f"bank[{i}]" for i in range(3)]
              + [f"row[{i}]" for i in range(14)])

# Single pins of a RD or WR beside A2..A0 (col[9:3] and bank), and of an ACT
COMMAND_BITS = list(range(3, 13))
ROW_BITS = list(range(13, 27))


class SplitMix:
    """Seeded generator that gives the same stream on every Python version."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, n):
        return self.next() % n

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]


def weight(value):
    return bin(value).count("1")


def parity(value):
    return weight(value) & 1


def reduce(vector, basis):
    while vector:
        lead = vector.bit_length() - 1
        if lead not in basis:
            return vector
        vector ^= basis[lead]
    return 0


def make_basis(vectors):
    basis = {}
    for vector in vectors:
        rest = reduce(vector, basis)
        if rest:
            basis[rest.bit_length() - 1] = rest
    return basis


# Burst orders, from received position to encoded position
def rotate(shift):
    return tuple((q + shift) % 8 for q in range(BEATS))


def sequential(shift):
    return tuple(((q + shift) & 3) | ((q ^ shift) & 4) for q in range(BEATS))


def interleave(shift):
    return tuple(q ^ shift for q in range(BEATS))


def inverse(order):
    result = [0] * BEATS
    for q, p in enumerate(order):
        result[p] = q
    return tuple(result)


def burst_orders():
    """Map every distinct faulty burst order to the fault cases that produce it."""
    orders = {}
    models = (("rotate", rotate), ("sequential", sequential), ("interleaved", interleave))
    for model, build in models:
        for shift in range(1, BEATS):
            for direction in ("RD", "WR"):
                order = build(shift)
                if direction == "WR":
                    order = inverse(order)
                orders.setdefault(order, []).append((model, shift, direction))
    return orders


class Code:
    def __init__(self, data_cols, addr_cols):
        self.data_cols = data_cols
        self.addr_cols = addr_cols

    def low_part(self, q):
        value = 0
        for bit in range(LOW_BITS):
            if (q >> bit) & 1:
                value ^= self.addr_cols[q][bit]
        return value

    def stack(self, positions, bit):
        value = 0
        for slot, q in enumerate(positions):
            value |= self.addr_cols[q][bit] << (8 * slot)
        return value

    def low_stack(self, received, encoded):
        value = 0
        for slot, (q, p) in enumerate(zip(received, encoded)):
            value |= (self.low_part(q) ^ self.low_part(p)) << (8 * slot)
        return value


def word_positions(half):
    return [4 * half + k for k in range(4)]


def word_rank(code, half):
    positions = word_positions(half)
    return len(make_basis(code.stack(positions, bit) for bit in range(ADDR_BITS)))


def order_clean(code, order, positions):
    """True if no address gives a zero syndrome on all these beats."""
    encoded = [order[q] for q in positions]
    columns = [code.stack(encoded, bit) ^ code.stack(positions, bit)
               for bit in range(LOW_BITS, ADDR_BITS)]
    offset = code.low_stack(positions, encoded)
    return reduce(offset, make_basis(columns)) != 0


def order_clean_any_address(code, order, positions):
    """True if no pair of addresses gives a zero syndrome on all these beats."""
    encoded = [order[q] for q in positions]
    columns = [code.stack(encoded, bit) for bit in range(LOW_BITS, ADDR_BITS)]
    columns += [code.stack(positions, bit) for bit in range(LOW_BITS, ADDR_BITS)]
    offset = code.low_stack(positions, encoded)
    return reduce(offset, make_basis(columns)) != 0


def weakest_pair_rank(code, orders):
    """Lowest rank among the word systems of an order and an address pair that have solutions."""
    lowest = None
    for order in orders:
        for half in range(2):
            positions = word_positions(half)
            if order_clean_any_address(code, order, positions):
                continue
            encoded = [order[q] for q in positions]
            columns = [code.stack(encoded, bit) for bit in range(LOW_BITS, ADDR_BITS)]
            columns += [code.stack(positions, bit) for bit in range(LOW_BITS, ADDR_BITS)]
            rank = len(make_basis(columns))
            lowest = rank if lowest is None else min(lowest, rank)
    return lowest


def pin_misses(code, orders, pins=COMMAND_BITS):
    """List the fault cases whose order plus one more pin flip can pass a word unseen."""
    misses = []
    for order, cases in orders.items():
        for half in range(2):
            positions = word_positions(half)
            encoded = [order[q] for q in positions]
            columns = [code.stack(encoded, bit) ^ code.stack(positions, bit)
                       for bit in range(LOW_BITS, ADDR_BITS)]
            basis = make_basis(columns)
            offset = code.low_stack(positions, encoded)
            for bit in pins:
                if not reduce(offset ^ code.stack(encoded, bit), basis):
                    misses.extend((case, half, bit) for case in cases)
    return misses


def pick_data_columns(rng):
    """Pick 16 distinct weight-3 columns, six ones in every row."""
    pool = [v for v in range(256) if weight(v) == 3]
    while True:
        rng.shuffle(pool)
        chosen = []
        rows = [0] * CHECK_BITS
        for value in pool:
            if all(rows[r] < 6 for r in range(CHECK_BITS) if (value >> r) & 1):
                chosen.append(value)
                for r in range(CHECK_BITS):
                    rows[r] += (value >> r) & 1
            if len(chosen) == DATA_BITS:
                return sorted(chosen)


def pick_address_columns(rng):
    """Draw weight-2 columns whose high bits meet two uniform parity checks in every word."""
    pairs = [v for v in range(256) if weight(v) == 2]

    # Choose two distinct non-zero functionals on the even-weight space
    masks = []
    while len(masks) < 2:
        mask = rng.below(256)
        if mask in (0x00, 0xFF) or any(mask in (m, m ^ 0xFF) for m in masks):
            continue
        masks.append(mask)
    within, across = masks

    cols = [[0] * ADDR_BITS for _ in range(BEATS)]

    # Keep the high bits of each word in the kernel of both functionals
    # Freely drawn columns almost never pass the orders within a half, because their
    # word syndromes span every direction and some address cancels the offset. The
    # two checks keep one direction that only the col[2:0] offset reaches.
    for half in range(2):
        for bit in range(LOW_BITS, ADDR_BITS):
            while True:
                beats = [pairs[rng.below(len(pairs))] for _ in range(4)]
                if all(sum(parity(m & v) for v in beats) % 2 == 0 for m in masks):
                    break
            for k in range(4):
                cols[4 * half + k][bit] = beats[k]

    # Draw the low bits until the position offsets split as required
    while True:
        for q in range(BEATS):
            for bit in range(LOW_BITS):
                cols[q][bit] = pairs[rng.below(len(pairs))]
        code = Code([], cols)
        totals = {m: [sum(parity(m & code.low_part(4 * h + k)) for k in range(4)) % 2
                      for h in range(2)] for m in masks}
        if totals[within] == [1, 1] and totals[across][0] != totals[across][1]:
            return cols, masks


def row_load(code):
    return max(sum((col >> r) & 1 for col in code.addr_cols[q]) for q in range(BEATS)
               for r in range(CHECK_BITS))


def half_swaps():
    """Orders that fill a word from the other half of its burst, in any of the 24 beat orders."""
    result = []
    for perm in itertools.permutations(range(4)):
        order = [0] * BEATS
        for k in range(4):
            order[k] = 4 + perm[k]
            order[4 + k] = perm[k]
        result.append(tuple(order))
    return result


def acceptable(code, orders, swaps):
    for half in range(2):
        if word_rank(code, half) != ADDR_BITS:
            return False
    for order in orders:
        for half in range(2):
            if not order_clean(code, order, word_positions(half)):
                return False
        if not order_clean_any_address(code, order, list(range(BEATS))):
            return False
    for order in swaps:
        for half in range(2):
            if not order_clean_any_address(code, order, word_positions(half)):
                return False
    return True


def search(seed, draws):
    rng = SplitMix(seed)
    data_cols = pick_data_columns(rng)
    orders = burst_orders()
    cases = sum(len(labels) for labels in orders.values())
    swaps = half_swaps()
    result = types.SimpleNamespace()
    result.seed = seed
    result.draws = draws
    result.passed = 0
    best = None
    for draw in range(draws):
        cols, masks = pick_address_columns(rng)
        code = Code(data_cols, cols)
        if not acceptable(code, orders, swaps):
            continue
        result.passed += 1
        key = (-len(pin_misses(code, orders)), -row_load(code))
        if best is None or key > best[0]:
            best = (key, draw, code, masks)
            print(f"draw {draw}: {-key[0]} pin cases open, row load {-key[1]}", flush=True)
    print(f"{result.passed} of {draws} draws met every property")
    if best is None:
        sys.exit("no code found")
    key, result.draw, result.code, result.masks = best
    result.pin_misses = -key[0]
    result.pin_total = cases * 2 * len(COMMAND_BITS)
    result.row_load = -key[1]
    result.pair_rank = weakest_pair_rank(result.code, orders)
    row_misses = pin_misses(result.code, orders, ROW_BITS)
    result.row_misses = len(row_misses)
    result.row_models = sorted({case[0] for case, _, _ in row_misses})
    result.row_total = cases * 2 * len(ROW_BITS)
    return result


# Writers
def hex_list(values, indent):
    lines = []
    for start in range(0, len(values), 9):
        chunk = ", ".join(f"8'h{v:02x}" for v in values[start:start + 9])
        lines.append(indent + chunk)
    return ",\n".join(lines)


def tables_text(code, data_name, addr_name):
    lines = [f"  localparam logic [7:0] {data_name} [16] = '{{",
             hex_list(code.data_cols, "    "),
             "  };",
             "",
             f"  localparam logic [7:0] {addr_name} [8][27] = '{{"]
    for q in range(BEATS):
        body = hex_list(code.addr_cols[q], "      ")
        closer = "}," if q < BEATS - 1 else "}"
        lines.append(f"    // Beat {q}")
        lines.append("    '{")
        lines.append(body)
        lines.append("    " + closer)
    lines.append("  };")
    return "\n".join(lines) + "\n"


def package_text(code, command):
    head = f"// SEC-DED code tables, generated by {command}; do not edit\n"
    tables = tables_text(code, "HD_COL", "ADDR_COL")
    return head + "package dmc_ecc_pkg;\n\n" + tables + "\nendpackage\n"


def bench_text(code, command):
    head = f"// SEC-DED reference tables, generated by {command}; do not edit\n\n"
    known = "localparam bit REF_ECC_KNOWN = 1'b1;\n\n"
    tables = tables_text(code, "REF_ECC_DATA_COLUMNS", "REF_ECC_ADDRESS_COLUMNS")
    return head + known + tables.replace("\n  ", "\n").lstrip()


def doc_text(result, command):
    code = result.code
    lines = []
    add = lines.append

    def para(text):
        lines.append(textwrap.fill(text, 80))
        lines.append("")

    def bullet(text):
        lines.append(textwrap.fill(text, 80, initial_indent="* ", subsequent_indent="  "))
    add(f".. Generated by {command}. Do not edit, rerun the generator.")
    add("")
    add("SEC-DED code table")
    add("==================")
    add("")
    add("Every 16-bit beat is stored with eight check bits over its data and its DRAM")
    add("address, as the specification describes in section SEC-DED code and the")
    add("address check. This page lists the matrices of that code and what they")
    add("guarantee. The package ``rtl/dmc_ecc_pkg.sv`` and the testbench copy")
    add("``tb/ref_ecc_tables.svh`` hold the same values. All three files are written by")
    add("``scripts/ecc_gen.py``, and ``tests/check_ecc_code.py`` proves the guarantees")
    add("from the package. After you change the seed or the search, rerun both.")
    add("")
    add("Encoding and decoding")
    add("---------------------")
    add("")
    add("The address of beat q of a burst is ``a[26:0] = {row[13:0], bank[2:0], col[9:0]}``")
    add("with ``col[2:0] = q``. Host word w of a request is burst w/2, and its beat k has")
    add("``q = 4*(w%2) + k``. The check bits are ``c = Hd*d xor Mq*a`` over GF(2), and the")
    add("read path forms the syndrome ``s = Hd*d xor c xor Mq*a`` with the address of the")
    add("issued request.")
    add("")
    add(".. list-table::")
    add("   :header-rows: 1")
    add("")
    add("   * - Syndrome")
    add("     - Status")
    add("     - Data returned")
    add("   * - zero")
    add("     - ok (``2'b00``)")
    add("     - as read")
    add("   * - equal to data column i")
    add("     - corrected (``2'b01``)")
    add("     - bit i flipped")
    add("   * - equal to check column i (bit i alone)")
    add("     - corrected (``2'b01``)")
    add("     - as read")
    add("   * - any other value")
    add("     - uncorrectable (``2'b10``)")
    add("     - as read")
    add("")
    add("Guarantees")
    add("----------")
    add("")
    para("The data columns have weight 3 and the check columns weight 1, so the 24 "
         "columns are distinct and odd. Every address column has weight 2. A wrong "
         "address or a beat from another position therefore gives an even syndrome, "
         "which is never taken for a single-bit error.")
    para("A fault on pins A2 to A0 of a RD or WR makes the DRAM deliver the burst in "
         "another order. The DRAM is initialized for sequential bursts, which in DDR2 "
         "wrap within each half of the burst (a start of 1 gives 1, 2, 3, 0, 5, 6, 7, 4). "
         "The code is also checked for the rotation by the start modulo 8 and for the "
         "interleaved order. With every start from 1 to 7 and a fault on the RD or on "
         "the WR, that makes 42 cases of fault. Each of the following is decided "
         "exactly, by linear algebra over GF(2):")
    bullet("The four beats of every host word have address rank 27. A wrong row, bank "
           "or column at the right beat positions is uncorrectable in every word.")
    bullet("A burst in a wrong order at the right address is uncorrectable in every "
           "word, for every address.")
    bullet("A word whose four beats come from the other half of a burst, in any order "
           "and from any address, is uncorrectable. This covers a start of 4 to 7 in the "
           "sequential and interleaved orders and a start of 4 in the rotation, together "
           "with any address fault, and every slip of the read data of all three lanes "
           "by whole words.")
    bullet("A burst in a wrong order and at a wrong address is uncorrectable in at least "
           "one of its two words, for every pair of addresses.")
    if result.pin_misses == 0:
        bullet("A wrong order together with one flipped pin among col[9:3] and bank of the "
               "same RD or WR is uncorrectable in every word, for every address.")
    else:
        bullet("A wrong order together with one flipped pin among col[9:3] and bank of the "
               f"same RD or WR is uncorrectable in every word in "
               f"{result.pin_total - result.pin_misses} of the {result.pin_total} cases "
               "of fault, word half and pin.")
    add("")
    where = ""
    if result.row_models == ["rotate"]:
        where = ", all of them in the rotation"
    para("A wrong order that stays within each half of the burst, or a rotation by other "
         "than 4, can leave one of the two words of the burst ok when a second address "
         f"fault comes with it. With one flipped row pin this happens in {result.row_misses} "
         f"of the {result.row_total} cases of fault, word half and pin{where}. With a "
         "fault on two or more address pins it happens, for each such order and word, "
         f"for at most a fraction 2^-{result.pair_rank} of the address pairs. A fault that "
         "reaches only one of the two devices, or only some of the byte lanes, mixes "
         "beats of different data. Its syndrome then depends on the data, and the code "
         "gives no guarantee for it.")
    add("Data and check columns")
    add("----------------------")
    add("")
    add("Each column is given as a hexadecimal byte whose bit r is row r of the matrix,")
    add("that is, check bit r.")
    add("")
    add(".. list-table::")
    add("   :header-rows: 1")
    add("")
    add("   * - Code bit")
    add("     - Column")
    for i, value in enumerate(code.data_cols):
        add(f"   * - d[{i}]")
        add(f"     - ``{value:02x}``")
    for i in range(CHECK_BITS):
        add(f"   * - c[{i}]")
        add(f"     - ``{1 << i:02x}``")
    add("")
    add("Address columns")
    add("---------------")
    add("")
    add("Row j of this table holds the column of address bit ``a[j]`` in ``Mq`` for each")
    add("beat position q. The columns of ``col[2:0]`` add a constant for each position.")
    add("")
    add(".. list-table::")
    add("   :header-rows: 1")
    add("")
    add("   * - Address bit")
    for q in range(BEATS):
        add(f"     - q = {q}")
    for bit in range(ADDR_BITS):
        add(f"   * - ``a[{bit}]`` ({ADDR_NAMES[bit]})")
        for q in range(BEATS):
            add(f"     - ``{code.addr_cols[q][bit]:02x}``")
    add("")
    add("Search")
    add("------")
    add("")
    masks = [m if m < 0x80 else m ^ 0xFF for m in result.masks]
    para(f"The generator draws the code from seed {result.seed} with its own SplitMix64 "
         "generator, so the result does not depend on the Python version. The data "
         "columns are weight-3 columns with six ones in every row. The address columns "
         "are weight-2 columns drawn under two parity checks of the check bits, p1 and "
         f"p2 (the parities of the bits in masks ``{masks[0]:02x}`` and ``{masks[1]:02x}``). "
         "For every address bit above ``col[2]`` and each word, the four beat columns "
         "sum to even parity under both checks. The ``col[2:0]`` offsets of the four "
         "beats of a word sum to odd parity under p1 in both halves of the burst, and "
         "to different parities under p2 in the two halves. The first makes every DDR2 "
         "order within a half visible at the right address, and the second makes the "
         "other half visible for every pair of addresses. The rotations that cross the "
         "halves are left to the draw.")
    para(f"Of {result.draws} draws, {result.passed} meet every guarantee. The generator "
         "takes the one that leaves the fewest cases of an order and one flipped pin of "
         f"col[9:3] or bank open (draw {result.draw}), and then the one whose busiest "
         f"check row takes the fewest address columns ({result.row_load} here).")
    lines.pop()
    return "\n".join(lines) + "\n"


# Bad inputs for the check
def break_rank(code):
    """Change one column of beat 0 so that word 0 loses rank."""
    for bit in range(ADDR_BITS):
        others = [code.stack(word_positions(0), b) for b in range(ADDR_BITS) if b != bit]
        basis = make_basis(others)
        for value in range(1, 256):
            if parity(value):
                continue
            candidate = Code(code.data_cols, [list(col) for col in code.addr_cols])
            candidate.addr_cols[0][bit] = value
            if reduce(candidate.stack(word_positions(0), bit), basis) == 0:
                return candidate, f"a[{bit}] of beat 0 set to {value:02x}"
    sys.exit("no rank-breaking column found")


def break_order(code):
    """Change one column so that some burst order passes unseen, keeping the rank."""
    orders = burst_orders()
    for q in range(BEATS):
        for bit in range(LOW_BITS, ADDR_BITS):
            for value in range(1, 256):
                if parity(value) or value == code.addr_cols[q][bit]:
                    continue
                candidate = Code(code.data_cols, [list(col) for col in code.addr_cols])
                candidate.addr_cols[q][bit] = value
                if any(word_rank(candidate, h) != ADDR_BITS for h in range(2)):
                    continue
                for order, cases in orders.items():
                    for half in range(2):
                        if not order_clean(candidate, order, word_positions(half)):
                            model, shift, direction = cases[0]
                            return candidate, (f"a[{bit}] of beat {q} set to {value:02x}, "
                                           f"{model} s={shift} {direction} unseen in half {half}")
    sys.exit("no order-breaking column found")


def main():
    parser = argparse.ArgumentParser(description="Generate the SEC-DED code tables.")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--draws", type=int, default=DEFAULT_DRAWS)
    parser.add_argument("--root", type=pathlib.Path, default=ROOT)
    parser.add_argument("--broken", choices=("rank", "order"),
                        help="write a package with one column changed to OUTPUT instead")
    parser.add_argument("--output", type=pathlib.Path)
    args = parser.parse_args()
    if args.broken and args.output is None:
        parser.error("--broken needs --output")

    command = f"scripts/ecc_gen.py --seed {args.seed}"
    if args.draws != DEFAULT_DRAWS:
        command += f" --draws {args.draws}"
    print(f"searching with seed {args.seed}, {args.draws} draws", flush=True)
    result = search(args.seed, args.draws)

    # Write a bad package for the check
    if args.broken:
        if args.broken == "rank":
            bad, change = break_rank(result.code)
        else:
            bad, change = break_order(result.code)
        command += f" --broken {args.broken} ({change})"
        args.output.write_text(package_text(bad, command))
        print(f"wrote {args.output}: {change}")
        return

    # Write the tables
    outputs = {
        args.root / "rtl" / "dmc_ecc_pkg.sv": package_text(result.code, command),
        args.root / "tb" / "ref_ecc_tables.svh": bench_text(result.code, command),
        args.root / "doc" / "ecc_code.rst": doc_text(result, command),
    }
    for path, text in outputs.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
