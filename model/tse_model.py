import math
import os
import random
import sys

FAULT = os.environ.get("TSE_MODEL_FAULT", "")

SIZE_CODES = {0: 8, 1: 16, 2: 32}
QP_MAX = 79
OFFSET_DEFAULT = 43
ENABLE_DEFAULT = (1 << 18) - 1
NO_COST = (1 << 48) - 1

RESIDUAL = 0
HEADER = 1
CONFIG = 2

# printed tables
DCT_TABLE = (
    45, 45, 45, 45, 44, 44, 43, 43,
    42, 41, 40, 39, 38, 36, 35, 34,
    32, 30, 29, 27, 25, 23, 21, 19,
    17, 15, 13, 11, 9, 7, 4, 2, 0,
)
DST_TABLES = {
    4: (
        (15, 27, 37, 42), (37, 37, 0, -37), (42, -15, -37, 27), (27, -42, 37, -15),
    ),
    8: (
        (8, 16, 23, 30, 35, 39, 42, 44), (23, 39, 44, 35, 16, -8, -30, -42),
        (35, 42, 16, -23, -44, -30, 8, 39), (42, 23, -30, -39, 8, 44, 16, -35),
        (44, -8, -42, 16, 39, -23, -35, 30), (39, -35, -8, 42, -30, -16, 44, -23),
        (30, -44, 35, -8, -23, 42, -39, 16), (16, -30, 39, -44, 42, -35, 23, -8),
    ),
}
DST16_FIRST_ROW = (4, 8, 13, 17, 20, 24, 28, 31, 34, 36, 39, 41, 42, 43, 44, 45)
SC = (32768, 30048, 27554, 25268, 23170, 21247, 19484, 17867)
DQ = (32768, 35734, 38968, 42495, 46341, 50535, 55109, 60097)


def clip16(value):
    return max(-32768, min(32767, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate11(sample16):
    if sample16 & 0x8000:
        sample16 -= 0x10000
    return max(-1024, min(1023, sample16))


def round_no_tie(value, name):
    fraction = value - math.floor(value)
    if abs(fraction - 0.5) < 1e-6:
        raise AssertionError(f"{name}: {value} lies half-way between two integers")
    return math.floor(value + 0.5)


# kernels

def dct_table_formula():
    return tuple(round_no_tie(32 * math.sqrt(2) * math.cos(math.pi * j / 64), f"T[{j}]")
                 for j in range(33))


def dct_from_table(length):
    matrix = []
    for k in range(length):
        row = []
        for n in range(length):
            if k == 0:
                row.append(32)
                continue
            angle = (k * (2 * n + 1) * 32 // length) % 128
            if angle <= 32:
                row.append(DCT_TABLE[angle])
            elif angle <= 64:
                row.append(-DCT_TABLE[64 - angle])
            elif angle <= 96:
                row.append(-DCT_TABLE[angle - 64])
            else:
                row.append(DCT_TABLE[128 - angle])
        matrix.append(row)
    return matrix


def dct2_formula(length):
    matrix = []
    for k in range(length):
        row = []
        for n in range(length):
            if k == 0:
                row.append(32)
                continue
            value = 32 * math.sqrt(2) * math.cos(math.pi * (2 * n + 1) * k / (2 * length))
            row.append(round_no_tie(value, f"C2_{length}[{k}][{n}]"))
        matrix.append(row)
    return matrix


def dst7_formula(length):
    scale = 64 * math.sqrt(length / (2 * length + 1))
    return [[round_no_tie(scale * math.sin(math.pi * (2 * k + 1) * (n + 1) / (2 * length + 1)),
                          f"S7_{length}[{k}][{n}]")
             for n in range(length)] for k in range(length)]


def dct8_formula(length):
    scale = 64 * math.sqrt(length / (2 * length + 1))
    return [[round_no_tie(scale * math.cos(math.pi * (2 * k + 1) * (2 * n + 1) / (4 * length + 2)),
                          f"C8_{length}[{k}][{n}]")
             for n in range(length)] for k in range(length)]


_KERNELS = None


def kernels():
    global _KERNELS
    if _KERNELS is not None:
        return _KERNELS

    if dct_table_formula() != DCT_TABLE:
        raise AssertionError("DCT-2 magnitude table differs from its formula")

    table = {}
    for length in (4, 8, 16, 32):
        matrix = dct2_formula(length)
        if matrix != dct_from_table(length):
            raise AssertionError(f"C2_{length} from the formula differs from the table lookup")
        table[f"C2_{length}"] = matrix

    for length in (4, 8, 16):
        dst = dst7_formula(length)
        dct8 = dct8_formula(length)
        flipped = [[(-1) ** k * dst[k][length - 1 - n] for n in range(length)] for k in range(length)]
        if dct8 != flipped:
            raise AssertionError(f"C8_{length} is not the flipped S7_{length}")
        if length in DST_TABLES and [list(row) for row in DST_TABLES[length]] != dst:
            raise AssertionError(f"S7_{length} differs from its printed table")
        if length == 16 and tuple(dst[0]) != DST16_FIRST_ROW:
            raise AssertionError("S7_16 first row differs from the printed row")
        table[f"S7_{length}"] = dst
        table[f"C8_{length}"] = dct8

    for name, matrix in table.items():
        for row in matrix:
            for value in row:
                if not -128 <= value <= 127:
                    raise AssertionError(f"{name} value {value} exceeds 8 bits")

    for f in range(8):
        if SC[f] != round_no_tie(32768 * 2 ** (-f / 8), f"SC[{f}]"):
            raise AssertionError(f"SC[{f}] differs from its formula")
        if DQ[f] != round_no_tie(32768 * 2 ** (f / 8), f"DQ[{f}]"):
            raise AssertionError(f"DQ[{f}] differs from its formula")

    _KERNELS = table
    return table


def full_kernel(n):
    return kernels()["C2_32"] if n == 32 else kernels()[f"S7_{n}"]


# coding unit

class Cu:
    def __init__(self, size_code, qp, lam, tag, residual, enable=ENABLE_DEFAULT, offset=OFFSET_DEFAULT):
        if size_code not in SIZE_CODES:
            raise ValueError(f"size code {size_code} has no CU")
        self.size_code = size_code
        self.n = SIZE_CODES[size_code]
        self.qp = min(qp, QP_MAX)
        self.lam = lam & 0xFFFF
        self.tag = tag & 0xFF
        self.enable = enable & ENABLE_DEFAULT
        self.offset = offset & 0xFF
        n = self.n
        if len(residual) != n or any(len(row) != n for row in residual):
            raise ValueError(f"residual is not {n} x {n}")
        self.r = [[saturate11(value & 0xFFFF) for value in row] for row in residual]
        self.energy = quadrant_energies(self.r)
        self._planes = None
        self._coefficients = {}
        self._secondary = {}
        self._sums = None

    @classmethod
    def from_beats(cls, header, beats, configuration):
        size_code = header & 3
        n = SIZE_CODES[size_code]
        residual = [[0] * n for _ in range(n)]
        per_row = n // 4
        for b, beat in enumerate(beats):
            y = b // per_row
            x = 4 * (b % per_row)
            for i in range(4):
                residual[y][x + i] = (beat >> (16 * i)) & 0xFFFF
        enable, offsets = configuration
        return cls(size_code, (header >> 2) & 0x7F, (header >> 9) & 0xFFFF, (header >> 25) & 0xFF,
                   residual, enable, offsets[size_code])


def quadrant_energies(r):
    n = len(r)
    h = n // 2
    energy = {"TL": 0, "TR": 0, "BL": 0, "BR": 0}
    for y in range(n):
        for x in range(n):
            key = ("T" if y < h else "B") + ("L" if x < h else "R")
            energy[key] += r[y][x] * r[y][x]
    for value in energy.values():
        if value >= 1 << 29:
            raise AssertionError("quadrant energy exceeds 29 bits")
    return energy


def header_word(size_code, qp, lam, tag):
    return (size_code & 3) | ((qp & 0x7F) << 2) | ((lam & 0xFFFF) << 9) | ((tag & 0xFF) << 25)


def residual_beats(residual):
    beats = []
    for row in residual:
        for x in range(0, len(row), 4):
            word = 0
            for i in range(4):
                word |= (row[x + i] & 0xFFFF) << (16 * i)
            beats.append(word)
    return beats


def config_word(enable, offset8, offset16, offset32):
    return (enable & ENABLE_DEFAULT) | ((offset8 & 0xFF) << 18) | ((offset16 & 0xFF) << 26) | ((offset32 & 0xFF) << 34)


# row transform

def row_plane(r, kernel, length, first_column, shift):
    plane = []
    for row in r:
        segment = row[first_column:first_column + length]
        plane.append([clip16(rnd(sum(k * x for k, x in zip(basis, segment)), shift)) for basis in kernel])
    return plane


def planes(cu):
    if cu._planes is not None:
        return cu._planes
    n = cu.n
    h = n // 2
    shift_n = n.bit_length() - 1
    shift_h = shift_n - 1
    table = kernels()
    result = {"A": row_plane(cu.r, table[f"C2_{n}"], n, 0, shift_n)}
    if n <= 16:
        result["B"] = row_plane(cu.r, table[f"S7_{n}"], n, 0, shift_n)
    left = row_plane(cu.r, table[f"C8_{h}"], h, 0, shift_h)
    right = row_plane(cu.r, table[f"S7_{h}"], h, h, shift_h)
    result["C"] = [a + b for a, b in zip(left, right)]
    cu._planes = result
    return result


# positions

HALF_CLASS = (False, True, True, True, True, False, False, False, False)

DISCARDED = (
    (),
    ("TR", "BR"),
    ("TL", "BL"),
    ("BL", "BR"),
    ("TL", "TR"),
    ("TR", "BL", "BR"),
    ("TL", "BL", "BR"),
    ("TL", "TR", "BR"),
    ("TL", "TR", "BL"),
)


def position_layout(n, p):
    h = n // 2
    table = kernels()
    half_plane = "A" if n == 32 else "B"
    layouts = {
        0: ("A", 0, 0, n, table[f"C2_{n}"], 10),
        1: ("C", 0, 0, h, full_kernel(n), 10),
        2: ("C", h, 0, h, full_kernel(n), 10),
        3: (half_plane, 0, 0, n, table[f"C8_{h}"], 9),
        4: (half_plane, 0, h, n, table[f"S7_{h}"], 9),
        5: ("C", 0, 0, h, table[f"C8_{h}"], 10),
        6: ("C", h, 0, h, table[f"C8_{h}"], 10),
        7: ("C", 0, h, h, table[f"S7_{h}"], 10),
        8: ("C", h, h, h, table[f"S7_{h}"], 10),
    }
    plane, first_column, first_row, width, vertical, shift = layouts[p]
    if FAULT == "shift" and p == 0:
        shift = 9
    return plane, first_column, first_row, width, vertical, shift


def coefficients(cu, p):
    if p in cu._coefficients:
        return cu._coefficients[p]
    plane_name, first_column, first_row, width, vertical, shift = position_layout(cu.n, p)
    plane = planes(cu)[plane_name]
    length = len(vertical)
    block = [[0] * width for _ in range(length)]
    for h in range(width):
        column = [plane[first_row + m][first_column + h] for m in range(length)]
        for v, basis in enumerate(vertical):
            block[v][h] = clip16(rnd(sum(k * x for k, x in zip(basis, column)), shift))
    cu._coefficients[p] = block
    return block


def secondary(cu, p):
    if p in cu._secondary:
        return cu._secondary[p]
    block = coefficients(cu, p)
    vector = [block[v][h] for v in range(4) for h in range(4)]
    result = [clip16(rnd(sum(k * u for k, u in zip(basis, vector)), 7)) for basis in kernels()["S7_16"]]
    cu._secondary[p] = result
    return result


# quantization and cost

def quantize(magnitude, q, offset):
    f = q % 8
    o = q // 8
    level = (magnitude * SC[f] + (offset << (4 + o))) >> (12 + o)
    reconstruction = (level * DQ[f] + (1 << (17 - o))) >> (18 - o)
    error = (magnitude - reconstruction) ** 2
    rate = 1 if level == 0 else 2 * (level + 1).bit_length()
    return level, error, rate


def block_sums(values, q, offset):
    error_sum = 0
    rate_sum = 0
    nonzero = 0
    for value in values:
        level, error, rate = quantize(abs(value), q, offset)
        error_sum += error
        rate_sum += rate
        nonzero += level != 0
    return error_sum, rate_sum, nonzero


def candidate_sums(cu):
    if cu._sums is not None:
        return cu._sums
    offset = cu.offset
    result = []
    for p in range(9):
        half = HALF_CLASS[p]
        q = cu.qp + 4 if half else cu.qp
        block = coefficients(cu, p)
        top_left = [block[v][h] for v in range(4) for h in range(4)]
        all_values = [value for row in block for value in row]
        error_all, rate_all, nonzero_all = block_sums(all_values, q, offset)
        error_top, rate_top, nonzero_top = block_sums(top_left, q, offset)
        error_sec, rate_sec, nonzero_sec = block_sums(secondary(cu, p), q, offset)
        discarded = sum(cu.energy[key] for key in DISCARDED[p])
        for s in (0, 1):
            if s == 0:
                error_sum, rate_sum, nonzero = error_all, rate_all, nonzero_all
            else:
                error_sum = error_all - error_top + error_sec
                rate_sum = rate_all - rate_top + rate_sec
                nonzero = nonzero_all - nonzero_top + nonzero_sec
            distortion_q = error_sum >> 1 if half else error_sum
            distortion = distortion_q + discarded
            cost = 16 * distortion + cu.lam * rate_sum
            if cost >= 1 << 45:
                raise AssertionError(f"cost {cost} reaches 2**45")
            index = 2 * p + s
            enabled = (cu.enable >> index) & 1 == 1
            parity_ok = nonzero % 2 == s
            result.append({
                "index": index, "position": p, "s": s, "q": q,
                "Dq": distortion_q, "E": discarded, "D": distortion, "R": rate_sum, "Z": nonzero,
                "J": cost, "valid": enabled and parity_ok,
            })
    cu._sums = result
    return result


def winner(cu):
    best = None
    for candidate in candidate_sums(cu):
        if candidate["valid"] and (best is None or candidate["J"] < best["J"]):
            best = candidate
    return best


def decision_word(cost, index, found, size_code, tag):
    return (cost & NO_COST) | ((index & 0x1F) << 48) | ((found & 1) << 53) | ((size_code & 3) << 54) | ((tag & 0xFF) << 56)


def decide(cu):
    best = winner(cu)
    if best is None:
        return decision_word(NO_COST, 0, 0, cu.size_code, cu.tag)
    return decision_word(best["J"], best["index"], 1, cu.size_code, cu.tag)


def decision_fields(word):
    return {
        "cost": word & NO_COST,
        "index": (word >> 48) & 0x1F,
        "found": (word >> 53) & 1,
        "size": (word >> 54) & 3,
        "tag": (word >> 56) & 0xFF,
    }


# stream

class StreamResult:
    def __init__(self):
        self.cus = []
        self.words = []
        self.errors = 0
        self.pending = False


def run_stream(records):
    result = StreamResult()
    enable = ENABLE_DEFAULT
    offsets = [OFFSET_DEFAULT] * 3
    header = None
    configuration = None
    beats = []
    for kind, data in records:
        if kind == CONFIG:
            enable = data & ENABLE_DEFAULT
            offsets = [(data >> 18) & 0xFF, (data >> 26) & 0xFF, (data >> 34) & 0xFF]
            continue
        if kind not in (RESIDUAL, HEADER):
            raise ValueError(f"record kind {kind} is unknown")

        if header is None:
            if kind == RESIDUAL:
                result.errors += 1
            elif data & 3 == 3:
                result.errors += 1
            else:
                header = data
                configuration = (enable, list(offsets))
                beats = []
            continue

        if kind == HEADER:
            result.errors += 1
        beats.append(data)
        n = SIZE_CODES[header & 3]
        if len(beats) == n * n // 4:
            cu = Cu.from_beats(header, beats, configuration)
            result.cus.append(cu)
            result.words.append(decide(cu))
            header = None
    result.pending = header is not None
    return result


def stream(records):
    return run_stream(records).words


def read_case(path):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if len(text) != 17:
                raise ValueError(f"{path}:{number}: record is not 17 hex digits")
            records.append((int(text[0], 16), int(text[1:], 16)))
    return records


# reports

def format_matrix(matrix, width=6):
    return "\n".join("  " + " ".join(f"{value:{width}d}" for value in row) for row in matrix)


def print_kernels():
    table = kernels()
    print("T " + " ".join(str(value) for value in DCT_TABLE))
    print()
    for name in ("C2_4", "C2_8", "C2_16", "C2_32", "S7_4", "S7_8", "S7_16", "C8_4", "C8_8", "C8_16"):
        print(name)
        print(format_matrix(table[name], 4))
        print()
    print("SC " + " ".join(str(value) for value in SC))
    print("DQ " + " ".join(str(value) for value in DQ))


def dump(records):
    result = run_stream(records)
    for number, cu in enumerate(result.cus):
        word = result.words[number]
        fields = decision_fields(word)
        print(f"cu {number} size {cu.n} qp {cu.qp} lambda {cu.lam} tag {cu.tag} "
              f"enable {cu.enable:05x} offset {cu.offset}")
        print("energy " + " ".join(f"{key} {value}" for key, value in cu.energy.items()))
        for name, plane in planes(cu).items():
            print(f"plane {name}")
            print(format_matrix(plane))
        for p in range(9):
            print(f"position {p} coefficients")
            print(format_matrix(coefficients(cu, p)))
            print(f"position {p} secondary")
            print(format_matrix([secondary(cu, p)[4 * v:4 * v + 4] for v in range(4)]))
        print("index position s q Dq E D R Z J valid")
        for candidate in candidate_sums(cu):
            print(" ".join(str(candidate[key]) for key in ("index", "position", "s", "q", "Dq", "E", "D", "R", "Z", "J"))
                  + (" 1" if candidate["valid"] else " 0"))
        best = winner(cu)
        if best is None:
            print(f"winner none found 0 decision {word:016x}")
        else:
            print(f"winner {best['index']} nonzero {best['Z']} cost {fields['cost']} decision {word:016x}")
        print()
    print(f"decisions {len(result.words)} errors {result.errors}")
    if result.pending:
        print("stream ends inside a CU, which gives no decision")


# self-tests

def check(condition, message, failures):
    status = "pass" if condition else "FAIL"
    print(f"{status} {message}")
    if not condition:
        failures.append(message)


def selftest_orthogonality(failures):
    for name, matrix in kernels().items():
        length = len(matrix)
        nominal = 1024 * length
        worst = 0.0
        for i in range(length):
            for j in range(length):
                product = sum(a * b for a, b in zip(matrix[i], matrix[j]))
                expected = nominal if i == j else 0
                worst = max(worst, abs(product - expected) / nominal)
        check(worst < 0.03, f"orthogonality {name} worst deviation {100 * worst:.2f}%", failures)


def selftest_dc(failures):
    for size_code, n in SIZE_CODES.items():
        for value in (1, -1, 7, 300, 1023, -1024):
            cu = Cu(size_code, 30, 16, 0, [[value] * n for _ in range(n)])
            dc = coefficients(cu, 0)[0][0]
            check(dc == n * value, f"dc size {n} value {value} gives {dc}, expected {n * value}", failures)


def random_block(rng, n, magnitude):
    return [[rng.randint(-magnitude, magnitude) for _ in range(n)] for _ in range(n)]


def kept_energy(cu, p):
    total = sum(cu.energy.values())
    return total - sum(cu.energy[key] for key in DISCARDED[p])


def selftest_parseval(failures):
    rng = random.Random(7)
    for size_code, n in SIZE_CODES.items():
        cu = Cu(size_code, 30, 16, 0, random_block(rng, n, 600))
        for p in range(9):
            energy = sum(value * value for row in coefficients(cu, p) for value in row)
            ratio = energy / kept_energy(cu, p)
            expected = 2.0 if HALF_CLASS[p] else 1.0
            check(abs(ratio / expected - 1) < 0.05,
                  f"parseval size {n} position {p} energy ratio {ratio:.4f}, expected {expected:.0f}", failures)
        vector = [coefficients(cu, 0)[v][h] for v in range(4) for h in range(4)]
        before = sum(value * value for value in vector)
        after = sum(value * value for value in secondary(cu, 0))
        check(abs(after / before - 1) < 0.05, f"parseval size {n} secondary ratio {after / before:.4f}", failures)


def orthonormal_basis(name, length):
    if name == "C2":
        return [[(math.sqrt(1 / length) if k == 0 else math.sqrt(2 / length) * math.cos(math.pi * (2 * n + 1) * k / (2 * length)))
                 for n in range(length)] for k in range(length)]
    scale = math.sqrt(4 / (2 * length + 1))
    if name == "S7":
        return [[scale * math.sin(math.pi * (2 * k + 1) * (n + 1) / (2 * length + 1)) for n in range(length)]
                for k in range(length)]
    return [[scale * math.cos(math.pi * (2 * k + 1) * (2 * n + 1) / (4 * length + 2)) for n in range(length)]
            for k in range(length)]


def selftest_reference(failures):
    rng = random.Random(11)
    for size_code, n in SIZE_CODES.items():
        h = n // 2
        full = "C2" if n == 32 else "S7"
        layouts = {
            0: (0, 0, n, n, "C2", n, "C2", n),
            1: (0, 0, h, n, "C8", h, full, n),
            2: (h, 0, h, n, "S7", h, full, n),
            3: (0, 0, n, h, full, n, "C8", h),
            4: (0, h, n, h, full, n, "S7", h),
            5: (0, 0, h, h, "C8", h, "C8", h),
            6: (h, 0, h, h, "S7", h, "C8", h),
            7: (0, h, h, h, "C8", h, "S7", h),
            8: (h, h, h, h, "S7", h, "S7", h),
        }
        cu = Cu(size_code, 30, 16, 0, random_block(rng, n, 300))
        for p, (x0, y0, width, height, horizontal, hlen, vertical, vlen) in layouts.items():
            row_basis = orthonormal_basis(horizontal, hlen)
            column_basis = orthonormal_basis(vertical, vlen)
            gain = math.sqrt(2) if HALF_CLASS[p] else 1.0
            rows = [[sum(row_basis[c][x] * cu.r[y0 + y][x0 + x] for x in range(width)) for c in range(width)]
                    for y in range(height)]
            block = coefficients(cu, p)
            worst = 0.0
            peak = 0.0
            for v in range(height):
                for c in range(width):
                    reference = gain * sum(column_basis[v][m] * rows[m][c] for m in range(height))
                    worst = max(worst, abs(block[v][c] - reference))
                    peak = max(peak, abs(reference))
            check(worst < 0.03 * peak + 4,
                  f"reference size {n} position {p} worst error {worst:.1f} of peak {peak:.0f}", failures)


def selftest_zero(failures):
    for size_code, n in SIZE_CODES.items():
        cu = Cu(size_code, 40, 100, 0, [[0] * n for _ in range(n)])
        wrong = []
        for candidate in candidate_sums(cu):
            count = len([value for row in coefficients(cu, candidate["position"]) for value in row])
            good = candidate["Dq"] == 0 and candidate["R"] == count and candidate["Z"] == 0
            if not good or candidate["valid"] != (candidate["s"] == 0):
                wrong.append(candidate["index"])
        check(not wrong, f"zero size {n} gives Dq 0, R the coefficient count and s 0 only valid"
                         + (f", wrong at candidates {wrong}" if wrong else ""), failures)
        fields = decision_fields(decide(cu))
        check(fields["found"] == 1 and fields["index"] == 10,
              f"zero size {n} decision index {fields['index']}, expected 10", failures)


def quarter_zero_cus():
    cases_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "extremes.in.hex")
    found = []
    for cu in run_stream(read_case(cases_path)).cus:
        h = cu.n // 2
        top_left_zero = all(cu.r[y][x] == 0 for y in range(h) for x in range(h))
        if top_left_zero and min(cu.energy["TR"], cu.energy["BL"], cu.energy["BR"]) > 0:
            found.append(cu)
    return found


def selftest_discarded(failures):
    try:
        cus = quarter_zero_cus()
    except OSError as error:
        check(False, f"discarded energy: cannot read the extremes case ({error})", failures)
        return
    check(len(cus) > 0, f"discarded energy: {len(cus)} quarter-zero CUs in the extremes case", failures)
    for cu in cus:
        best = winner(cu)
        position = best["position"] if best else None
        check(position != 5, f"discarded energy size {cu.n} tag {cu.tag} winner position {position}", failures)
        without_energy = min((c for c in candidate_sums(cu) if c["valid"]), key=lambda c: c["J"] - 16 * c["E"])
        print(f"note  without the discarded energy the winner would be position {without_energy['position']}")


def selftest_protocol(failures):
    residual = [[(3 * x - 2 * y) for x in range(8)] for y in range(8)]
    beats = residual_beats(residual)
    records = [(RESIDUAL, 1), (HEADER, header_word(3, 10, 16, 1))]
    records += [(RESIDUAL, beat) for beat in beats[:2]]
    records += [(HEADER, header_word(0, 100, 16, 2))]
    records += [(RESIDUAL, beat) for beat in beats[:5]] + [(HEADER, beats[5])] + [(RESIDUAL, beat) for beat in beats[6:]]
    records += [(CONFIG, config_word(0, 0, 0, 0)), (HEADER, header_word(0, 10, 16, 3))]
    records += [(RESIDUAL, beat) for beat in beats]
    result = run_stream(records)
    check(result.errors == 5, f"protocol errors {result.errors}, expected 5", failures)
    check(len(result.words) == 2, f"protocol decisions {len(result.words)}, expected 2", failures)
    reference = Cu(0, 79, 16, 2, residual)
    check(result.words[0] == decide(reference), "protocol qp 100 taken as 79 and header beat taken as data", failures)
    fields = decision_fields(result.words[1])
    check(fields["found"] == 0 and fields["index"] == 0 and fields["cost"] == NO_COST and fields["tag"] == 3,
          "protocol none enabled gives found 0", failures)


def selftest():
    failures = []
    try:
        kernels()
        check(True, "kernel formulas match the printed tables, no ties, C8 is the flipped S7", failures)
    except AssertionError as error:
        check(False, f"kernels: {error}", failures)
        return failures
    selftest_orthogonality(failures)
    selftest_dc(failures)
    selftest_parseval(failures)
    selftest_reference(failures)
    selftest_zero(failures)
    selftest_discarded(failures)
    selftest_protocol(failures)
    print(f"{len(failures)} failures")
    return failures


def main(arguments):
    usage = "usage: tse_model.py --kernels | --selftest | [--dump] CASE.in.hex"
    if arguments == ["--kernels"]:
        print_kernels()
        return 0
    if arguments == ["--selftest"]:
        return 1 if selftest() else 0
    if len(arguments) == 2 and arguments[0] == "--dump":
        dump(read_case(arguments[1]))
        return 0
    if len(arguments) == 1 and not arguments[0].startswith("-"):
        for word in stream(read_case(arguments[0])):
            print(f"{word:016x}")
        return 0
    print(usage, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
