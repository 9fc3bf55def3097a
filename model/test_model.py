import random
import struct
import sys

import numpy

import fp32
import pamlico_model as model

failures = []
checks = 0


def check(name, got, expected):
    global checks
    checks += 1
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# fp32 against numpy on normal operands

def numpy_reference(operation, a, b):
    x = numpy.array(a, dtype=numpy.uint32).view(numpy.float32)
    y = numpy.array(b, dtype=numpy.uint32).view(numpy.float32)
    with numpy.errstate(all="ignore"):
        result = {"add": x + y, "sub": x - y, "mul": x * y, "div": x / y}[operation]
    return result.view(numpy.uint32).tolist()


def expected_under_rules(reference):
    magnitude = reference & 0x7FFFFFFF
    if magnitude > fp32.INFINITY:
        return fp32.NAN
    if magnitude < 0x00800000:
        return reference & fp32.SIGN
    return reference


def random_operand(generator, low, high):
    exponent = generator.randint(low, high)
    return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)


def compare_with_numpy(operation, pairs):
    a = [p[0] for p in pairs]
    b = [p[1] for p in pairs]
    reference = numpy_reference(operation, a, b)
    function = getattr(fp32, operation)
    mismatches = 0
    for x, y, r in zip(a, b, reference):
        got = function(x, y)
        if r & 0x7FFFFFFF == 0x00800000 and got & 0x7FFFFFFF == 0:
            # the subnormal grid can round up to 2**-126 where an unbounded exponent does not
            continue
        if got != expected_under_rules(r):
            mismatches += 1
            if mismatches <= 3:
                print(f"  {operation}({x:08x}, {y:08x}) = {got:08x}, numpy {r:08x}")
    check(f"fp32 {operation} against numpy ({len(pairs)} pairs)", mismatches, 0)


generator = random.Random(7)
for operation in ("add", "sub", "mul", "div"):
    pairs = [(random_operand(generator, 100, 154), random_operand(generator, 100, 154)) for _ in range(20000)]
    pairs += [(random_operand(generator, 1, 254), random_operand(generator, 1, 254)) for _ in range(20000)]
    near = [random_operand(generator, 120, 134) for _ in range(5000)]
    pairs += [(x, (x ^ fp32.SIGN) + generator.randint(-40, 40)) for x in near]
    compare_with_numpy(operation, pairs)

# hand cases: subnormals, zeros, NaN, rounding edges

one = fp32.ONE
two = 0x40000000
smallest_normal = 0x00800000
below_one = 0x3F7FFFFF
largest = 0x7F7FFFFF
tiny = bits(2.0 ** -70)
hand = [
    ("subnormal + subnormal is +0", fp32.add(0x00000001, 0x00400000), 0x00000000),
    ("negative subnormals add to -0", fp32.add(0x80000001, 0x80400000), 0x80000000),
    ("subnormal + 1 is 1", fp32.add(0x007FFFFF, one), one),
    ("subnormal times infinity is NaN", fp32.mul(0x00400000, fp32.INFINITY), fp32.NAN),
    ("1 / negative subnormal is -inf", fp32.div(one, 0x80000010), 0xFF800000),
    ("0 / subnormal is NaN", fp32.div(0, 0x00000010), fp32.NAN),
    ("product below 2^-126 flushes to +0", fp32.mul(tiny, tiny), 0x00000000),
    ("negative product below 2^-126 flushes to -0", fp32.mul(tiny ^ fp32.SIGN, tiny), 0x80000000),
    ("(1-2^-24) * 2^-126 flushes to +0", fp32.mul(below_one, smallest_normal), 0x00000000),
    ("(1-2^-24) * (2^-126+ulp) rounds to 2^-126", fp32.mul(below_one, 0x00800001), smallest_normal),
    ("2^-125 - 1.5*2^-126 flushes to +0", fp32.sub(0x01000000, 0x00C00000), 0x00000000),
    ("x + (-x) is +0", fp32.add(0xC0490FDB, 0x40490FDB), 0x00000000),
    ("(-0) + (+0) is +0", fp32.add(0x80000000, 0), 0x00000000),
    ("(-0) + (-0) is -0", fp32.add(0x80000000, 0x80000000), 0x80000000),
    ("(-0) - (+0) is -0", fp32.sub(0x80000000, 0), 0x80000000),
    ("(+0) - (+0) is +0", fp32.sub(0, 0), 0x00000000),
    ("-0 * 2 is -0", fp32.mul(0x80000000, two), 0x80000000),
    ("quiet NaN with payload", fp32.add(0xFFC12345, one), fp32.NAN),
    ("signalling NaN", fp32.mul(0x7F800001, one), fp32.NAN),
    ("inf - inf", fp32.sub(fp32.INFINITY, fp32.INFINITY), fp32.NAN),
    ("0 * inf", fp32.mul(0x80000000, fp32.INFINITY), fp32.NAN),
    ("0 / 0", fp32.div(0, 0x80000000), fp32.NAN),
    ("inf / inf", fp32.div(fp32.INFINITY, 0xFF800000), fp32.NAN),
    ("-1 / +0 is -inf", fp32.div(0xBF800000, 0), 0xFF800000),
    ("1 / -0 is -inf", fp32.div(one, 0x80000000), 0xFF800000),
    ("1 / -inf is -0", fp32.div(one, 0xFF800000), 0x80000000),
    ("overflow of add", fp32.add(largest, largest), fp32.INFINITY),
    ("overflow of mul", fp32.mul(largest ^ fp32.SIGN, two), 0xFF800000),
    ("tie rounds to even (down)", fp32.add(one, bits(2.0 ** -24)), one),
    ("tie rounds to even (up)", fp32.add(0x3F800001, bits(2.0 ** -24)), 0x3F800002),
    ("1 / 3", fp32.div(one, 0x40400000), 0x3EAAAAAB),
    ("exact 22-bit fixed point", fp32.from_fixed(3 << 20, 22), bits(0.75)),
]
for name, got, expected in hand:
    check(name, f"{got:08x}", f"{expected:08x}")

# luma bins count edges at or below Y

check("bin below first edge", model.luma_bin(99, [100, 220, 330, 470, 600, 760, 900]), 0)
check("bin at an edge", model.luma_bin(100, [100, 220, 330, 470, 600, 760, 900]), 1)
check("bin at the top", model.luma_bin(1023, [100, 220, 330, 470, 600, 760, 900]), 7)
check("bin with unordered edges", model.luma_bin(650, [0, 256, 256, 512, 700, 640, 1023]), 5)
check("bank of neutral cells", sorted(model.bank_of(64 * 2 + 8 * cb + cr)[0] for cb in (3, 4) for cr in (3, 4)),
      [1, 2, 6, 7])

# tiny frame worked by hand

edges = [128, 256, 384, 512, 640, 768, 896]
first = [(10, 20, 30, 100, 200), (11, 21, 31, 101, 203), (12, 22, 32, 99, 0)]
second = (1000, 900, 800, 4095, 4000)
beats = [(0, model.pack_beat(first[0], first[1])), (1, model.pack_beat(first[2], second))]
detail = model.frame_detail(model.Frame(beats, edges, 0))
cell_a = 0
cell_b = 64 * 7 + 8 * 7 + 6
check("count of cell A", detail["count"][cell_a], 3)
check("count of cell B", detail["count"][cell_b], 1)
check("means of cell A", detail["means"][cell_a], (45056, 86016, 126976, 409600, 550229))
check("means of cell B", detail["means"][cell_b], (4096000, 3686400, 3276800, 16773120, 16384000))
check("A00 counts occupied cells", f"{detail['regression'][0]:08x}", "40000000")
check("A01 sums the Y features", detail["regression"][1], fp32.from_fixed(45056 + 4096000, 22))
check("B00 sums the HCb targets", detail["regression"][36], fp32.from_fixed((409600 + 16773120) // 2, 23))

table = detail["table"]
entry_a = 409600 | (550229 << 24) | (1 << 48)
filled_a = 409600 | (550229 << 24) | (1 << 49)
filled_b = 16773120 | (16384000 << 24) | (1 << 49)
check("occupied cell A", table[cell_a], entry_a)
check("occupied cell B", table[cell_b], 16773120 | (16384000 << 24) | (1 << 48))
check("Y sweep fills from A", table[64 * 5], filled_a)
check("Cb sweep fills from A", table[64 * 5 + 8 * 6], filled_a)
check("Cr sweep tie takes the lower index", table[64 * 4 + 8 * 2 + 3], filled_a)
check("Cr sweep nearest is B", table[64 * 4 + 8 * 2 + 4], filled_b)
check("Cr sweep above B", table[64 * 1 + 8 * 1 + 7], filled_b)

results, statuses = model.run_frames([model.Frame(beats, edges, 0)])
check("520 result beats", len(results), 520)
check("last flag on beat 519 only", [n for n, (last, _) in enumerate(results) if last], [519])
check("coefficient beat layout", results[3][1], detail["coefficients"][6] | (detail["coefficients"][7] << 32))

# one cell with ridge 0: the second pivot is exactly zero and every coefficient is NaN

one_cell = [(0, model.pack_beat((300, 520, 400, 2100, 1900), (301, 530, 410, 2110, 1890))) for _ in range(3)]
one_cell[-1] = (1, one_cell[-1][1])
detail = model.frame_detail(model.Frame(one_cell, edges, 0))
check("one cell, ridge 0: pivot", detail["status"].pivot, 1)
check("one cell, ridge 0: coefficients", set(detail["coefficients"]), {fp32.NAN})
detail = model.frame_detail(model.Frame(one_cell, edges, bits(2.0 ** -10)))
check("one cell, small ridge: no pivot", detail["status"].pivot, 0)

# solve against a float64 solve of the same sums

generator = random.Random(11)
beats = []
for n in range(3000):
    lanes = []
    for _ in range(2):
        y, cb, cr = generator.randrange(1024), generator.randrange(1024), generator.randrange(1024)
        hdr_cb = min(4095, max(0, int(4 * (0.8 * cb + 0.1 * y + 0.05 * cr)) + generator.randint(-8, 8)))
        hdr_cr = min(4095, max(0, int(4 * (0.9 * cr + 0.05 * y)) + generator.randint(-8, 8)))
        lanes.append((y, cb, cr, hdr_cb, hdr_cr))
    beats.append((int(n == 2999), model.pack_beat(*lanes)))
ridge = bits(2.0 ** -12)
detail = model.frame_detail(model.Frame(beats, edges, ridge))
matrix = numpy.zeros((8, 8))
right = numpy.zeros((8, 2))
sums = [fp32.to_float(s) for s in detail["regression"]]
n = 0
for i in range(8):
    for j in range(i, 8):
        matrix[i, j] = matrix[j, i] = sums[n]
        n += 1
for k in range(2):
    right[:, k] = sums[36 + 8 * k: 44 + 8 * k]
solution = numpy.linalg.solve(matrix + 2.0 ** -12 * numpy.eye(8), right)
coefficients = numpy.array([fp32.to_float(c) for c in detail["coefficients"]]).reshape(2, 8).T
check("no pivot on a smooth frame", detail["status"], model.Status(0, 0))
check("solve agrees with float64 within 1e-3", float(numpy.max(numpy.abs(coefficients - solution))) < 1e-3, True)

# stall count from a port trace of (sample_valid, sample_ready, sample_last, rst) per clk edge

BEAT = (1, 1, 0, 0)
LAST = (1, 1, 1, 0)
STALL = (1, 0, 0, 0)
GAP = (0, 1, 0, 0)
IDLE = (0, 0, 0, 0)
RESET = (0, 0, 0, 1)
WAITING = (1, 0, 1, 0)

check("stall: one-cell frame at full rate", model.stall_counts([BEAT] * 7 + [LAST]), [0])
check("stall: one-beat frame", model.stall_counts([IDLE, LAST, IDLE]), [0])
check("stall: held beats counted", model.stall_counts([BEAT, BEAT, STALL, STALL, BEAT, STALL, LAST]), [3])
check("stall: gaps with ready low not counted", model.stall_counts([BEAT, STALL, IDLE, IDLE, STALL, BEAT, GAP, LAST]), [2])
check("stall: waiting before the first beat and after the last not counted",
      model.stall_counts([WAITING] * 70 + [BEAT, STALL, LAST] + [WAITING] * 600), [1])
check("stall: each frame from zero", model.stall_counts([BEAT, STALL, STALL, LAST, WAITING, WAITING, BEAT, STALL, LAST]),
      [2, 1])
check("stall: rst in mid-frame abandons the count",
      model.stall_counts([BEAT, STALL, LAST, BEAT, STALL, STALL, STALL, RESET, RESET] + [WAITING] * 64 + [BEAT, STALL, LAST]),
      [1, 1])
check("stall: register cleared by rst", model.stall_register([BEAT, STALL, STALL, LAST, BEAT, STALL, RESET, IDLE]), 0)
check("stall: register holds the last closed frame", model.stall_register([BEAT, STALL, LAST, RESET, BEAT, STALL, STALL, LAST,
                                                                           BEAT, STALL]), 2)
check("stall: saturation", model.stall_counts([BEAT] + [STALL] * 9 + [LAST, BEAT, STALL, LAST], limit=5), [5, 1])
check("stall: saturated count copied", model.stall_register([BEAT] + [STALL] * 6 + [LAST], limit=5), 5)
check("stall: 32-bit limit", model.STALL_LIMIT, 0xFFFFFFFF)

# edges from the first beat to the sample_last beat are beats - 1, plus stalls, plus gaps
generator = random.Random(13)
identity_misses = 0
frames_seen = 0
for _ in range(200):
    trace = [(generator.random() < 0.7, generator.random() < 0.6, generator.random() < 0.05, generator.random() < 0.002)
             for _ in range(400)]
    counts = model.stall_counts(trace)
    spans = []
    first = None
    beats = gaps = 0
    for n, (valid, ready, last, rst) in enumerate(trace):
        if rst:
            first = None
        elif valid and ready:
            if first is None:
                first, beats, gaps = n, 0, 0
            beats += 1
            if last:
                spans.append((n - first, beats, gaps))
                first = None
        elif first is not None and not valid:
            gaps += 1
    frames_seen += len(spans)
    if len(spans) != len(counts):
        identity_misses += 1
        continue
    for (span, beats, gaps), count in zip(spans, counts):
        if span != beats - 1 + count + gaps:
            identity_misses += 1
check(f"stall: cycle identity over {frames_seen} random frames", identity_misses, 0)

print(f"model self check: {checks} checks, {len(failures)} failed")
sys.exit(1 if failures else 0)
