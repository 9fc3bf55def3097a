from collections import namedtuple

import fp32

EDGES = 7
CELLS = 512
BANKS = 8
LANE_BITS = 54
COUNT_LIMIT = (1 << 23) - 1
RESULT_BEATS = 8 + CELLS
STALL_LIMIT = (1 << 32) - 1

Frame = namedtuple("Frame", "beats edges ridge")
Status = namedtuple("Status", "overflow pivot")


def pack_lane(y, cb, cr, hdr_cb, hdr_cr):
    return y | (cb << 10) | (cr << 20) | (hdr_cb << 30) | (hdr_cr << 42)


def unpack_lane(data, lane):
    word = data >> (LANE_BITS * lane)
    return (word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF,
            (word >> 30) & 0xFFF, (word >> 42) & 0xFFF)


def pack_beat(lane0, lane1):
    return pack_lane(*lane0) | (pack_lane(*lane1) << LANE_BITS)


def luma_bin(y, edges):
    return sum(1 for edge in edges if edge <= y)


def cell_of(y, cb, cr, edges):
    return 64 * luma_bin(y, edges) + 8 * (cb >> 7) + (cr >> 7)


def bank_of(cell):
    y, cb, cr = cell >> 6, (cell >> 3) & 7, cell & 7
    return (y + cb + 3 * cr) % BANKS, 8 * cb + cr


# ingest and bank sums

def accumulate(beats, edges):
    count = [0] * CELLS
    sums = [[0] * CELLS for _ in range(5)]
    bins = [luma_bin(y, edges) for y in range(1024)]
    for _, data in beats:
        for lane in (0, 1):
            word = data >> (LANE_BITS * lane)
            y = word & 0x3FF
            cb = (word >> 10) & 0x3FF
            cr = (word >> 20) & 0x3FF
            cell = 64 * bins[y] + 8 * (cb >> 7) + (cr >> 7)
            count[cell] += 1
            sums[0][cell] += y
            sums[1][cell] += cb
            sums[2][cell] += cr
            sums[3][cell] += (word >> 30) & 0xFFF
            sums[4][cell] += (word >> 42) & 0xFFF
    return count, sums


def cell_means(count, sums):
    """Per cell: None when empty, else (Y, Cb, Cr, HCb, HCr) means with 12 fractional bits."""
    means = []
    for cell in range(CELLS):
        n = count[cell]
        if n == 0:
            means.append(None)
        else:
            means.append(tuple((channel[cell] << 12) // n for channel in sums))
    return means


# regression pass

def features(mean):
    y = fp32.from_fixed(mean[0], 22)
    cb = fp32.from_fixed(mean[1], 22)
    cr = fp32.from_fixed(mean[2], 22)
    y_cb = fp32.mul(y, cb)
    return [fp32.ONE, y, cb, cr, y_cb, fp32.mul(y, cr), fp32.mul(cb, cr), fp32.mul(y_cb, cr)]


def regression(means):
    """The 52 sums: A upper triangle row by row, then B[0][0..7], B[1][0..7]."""
    pairs = [(i, j) for i in range(8) for j in range(i, 8)]
    sums = [0] * 52
    add = fp32.add
    mul = fp32.mul
    for mean in means:
        if mean is None:
            continue
        f = features(mean)
        targets = (fp32.from_fixed(mean[3], 24), fp32.from_fixed(mean[4], 24))
        for n, (i, j) in enumerate(pairs):
            sums[n] = add(sums[n], mul(f[i], f[j]))
        for k in (0, 1):
            for i in range(8):
                n = 36 + 8 * k + i
                sums[n] = add(sums[n], mul(f[i], targets[k]))
    return sums


def _upper_index(i, j):
    return 8 * i - i * (i - 1) // 2 + (j - i)


# LDL^T solve

def solve(sums, ridge):
    """Returns (coefficients, pivot, pivots D) as FP32 encodings."""
    add, sub, mul, div = fp32.add, fp32.sub, fp32.mul, fp32.div
    matrix = [[0] * 8 for _ in range(8)]
    for i in range(8):
        for j in range(i, 8):
            matrix[i][j] = sums[_upper_index(i, j)]
            matrix[j][i] = matrix[i][j]
        matrix[i][i] = add(matrix[i][i], ridge)

    lower = [[0] * 8 for _ in range(8)]
    pivots = [0] * 8
    pivot = False
    for j in range(8):
        work = [mul(lower[j][m], pivots[m]) for m in range(j)]
        d = matrix[j][j]
        for m in range(j):
            d = sub(d, mul(work[m], lower[j][m]))
        pivots[j] = d
        if not _positive(d):
            pivot = True
        for i in range(j + 1, 8):
            s = matrix[i][j]
            for m in range(j):
                s = sub(s, mul(lower[i][m], work[m]))
            lower[i][j] = div(s, d)

    coefficients = []
    for k in (0, 1):
        z = [0] * 8
        for i in range(8):
            z[i] = sums[36 + 8 * k + i]
            for m in range(i):
                z[i] = sub(z[i], mul(lower[i][m], z[m]))
        w = [div(z[i], pivots[i]) for i in range(8)]
        x = [0] * 8
        for i in range(7, -1, -1):
            x[i] = w[i]
            for m in range(i + 1, 8):
                x[i] = sub(x[i], mul(lower[m][i], x[m]))
        coefficients.extend(x)
    return coefficients, pivot, pivots


def _positive(a):
    # a subnormal reads as zero, and NaN encodings lie above the infinity
    return 0 < a <= fp32.INFINITY and (a & fp32.INFINITY) != 0


# padding sweeps

def pad(means):
    """Table beats in lattice order: {14'b0, filled, occupied, HCr mean, HCb mean}."""
    valid = [mean is not None for mean in means]
    occupied = list(valid)
    filled = [False] * CELLS
    hdr = [(mean[3], mean[4]) if mean is not None else (0, 0) for mean in means]
    for stride in (64, 8, 1):
        start_valid = list(valid)
        for base in range(CELLS):
            if (base // stride) % 8 != 0:
                continue
            line = [base + stride * k for k in range(8)]
            sources = [k for k in range(8) if start_valid[line[k]]]
            if not sources:
                continue
            for k in range(8):
                cell = line[k]
                if start_valid[cell]:
                    continue
                nearest = min(sources, key=lambda s: (abs(s - k), s))
                hdr[cell] = hdr[line[nearest]]
                filled[cell] = True
                valid[cell] = True
    table = []
    for cell in range(CELLS):
        table.append(hdr[cell][0] | (hdr[cell][1] << 24)
                     | (int(occupied[cell]) << 48) | (int(filled[cell]) << 49))
    return table


# whole frames

def frame_detail(frame):
    beats, edges, ridge = frame
    if len(edges) != EDGES or not beats:
        raise ValueError("a frame needs 7 edges and at least one beat")
    for n, (last, _) in enumerate(beats):
        if bool(last) != (n == len(beats) - 1):
            raise ValueError("sample_last must mark exactly the final beat")
    count, sums = accumulate(beats, edges)
    means = cell_means(count, sums)
    regression_sums = regression(means)
    coefficients, pivot, pivots = solve(regression_sums, ridge)
    table = pad(means)
    overflow = 2 * len(beats) > COUNT_LIMIT
    return {
        "count": count, "sums": sums, "means": means, "regression": regression_sums,
        "coefficients": coefficients, "pivots": pivots, "table": table,
        "status": Status(int(overflow), int(pivot)),
    }


def result_beats(coefficients, table):
    beats = []
    for k in range(8):
        beats.append((0, coefficients[2 * k] | (coefficients[2 * k + 1] << 32)))
    for cell in range(CELLS):
        beats.append((int(cell == CELLS - 1), table[cell]))
    return beats


def run_frames(frames):
    """Result beats (last, data) of all frames in order, and each frame's Status."""
    results = []
    statuses = []
    for frame in frames:
        detail = frame_detail(frame)
        results.extend(result_beats(detail["coefficients"], detail["table"]))
        statuses.append(detail["status"])
    return results, statuses


# stall count at the sample port

def stall_counts(trace, limit=STALL_LIMIT):
    """Closed frames' STALL_COUNT values from (sample_valid, sample_ready, sample_last, rst) at each clk edge.

    A frame opens at the edge that accepts its first beat and closes at the edge that accepts its sample_last
    beat. Edges strictly between the two with sample_valid 1 and sample_ready 0 are counted, up to limit. An
    edge with rst set abandons the frame in progress, whose count is never reported.
    """
    counts = []
    open_frame = False
    count = 0
    for valid, ready, last, rst in trace:
        if rst:
            open_frame = False
            count = 0
        elif valid and ready:
            if not open_frame:
                open_frame = True
                count = 0
            if last:
                counts.append(count)
                open_frame = False
                count = 0
        elif open_frame and valid and count < limit:
            count += 1
    return counts


def stall_register(trace, limit=STALL_LIMIT):
    """STALL_COUNT after the trace's last edge: the last frame closed since the last rst edge, or 0."""
    start = 0
    for n, (_, _, _, rst) in enumerate(trace):
        if rst:
            start = n + 1
    counts = stall_counts(trace[start:], limit)
    return counts[-1] if counts else 0
