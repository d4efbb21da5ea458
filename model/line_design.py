import math

from mbf_model import BeamEntry, ModelError

# ARRAY AND MEDIUM
SOUND_SPEED = 1540.0                          # m/s
SAMPLE_RATE = 400e6 / 15                      # 26.667 MHz
PITCH = 200e-6                                # m
HALF_PITCH = PITCH / 2
SAMPLE_DEPTH = SOUND_SPEED / (2 * SAMPLE_RATE)   # depth per sample, round trip
ARRAY_POSITIONS = [(x, y) for y in range(-31, 32, 2) for x in range(-31, 32, 2)]
CORNERS = [(-31, -31), (31, -31), (-31, 31), (31, 31)]
CORNER_R2 = 2 * 31 * 31


def direction(theta_x, theta_y):
    ux = math.sin(math.radians(theta_x))
    uy = math.sin(math.radians(theta_y))
    uz = math.sqrt(1.0 - ux * ux - uy * uy)
    return ux, uy, uz


def arrival(x, y, depth, ux, uy, uz):
    """Echo arrival in samples at the element at (x, y) half pitches from the point at `depth` on the line."""
    dx = depth * ux - x * HALF_PITCH
    dy = depth * uy - y * HALF_PITCH
    dz = depth * uz
    return (depth + math.sqrt(dx * dx + dy * dy + dz * dz)) / SOUND_SPEED * SAMPLE_RATE


def corner_arrival(depth, ux, uy, uz):
    return sum(arrival(x, y, depth, ux, uy, uz) for x, y in CORNERS) / len(CORNERS)


def line_depths(ux, uy, uz, depth_first, count):
    """Depth of the point in focus at each receive sample.

    The corner elements carry no focusing delay, so the point in focus at
    sample i is the one whose echo reaches the corners i samples after the
    first point's echo.
    """
    start = corner_arrival(depth_first, ux, uy, uz)
    depths = []
    depth = depth_first
    for i in range(count):
        for _ in range(20):
            error = corner_arrival(depth, ux, uy, uz) - start - i
            if abs(error) < 1e-9:
                break
            depth -= error * SAMPLE_DEPTH
        depths.append(depth)
    return depths


def solve(rows, values):
    """Least squares by normal equations (two or three unknowns)."""
    size = len(rows[0])
    matrix = [[sum(r[i] * r[j] for r in rows) for j in range(size)] for i in range(size)]
    vector = [sum(r[i] * v for r, v in zip(rows, values)) for i in range(size)]
    for column in range(size):
        pivot = matrix[column][column]
        for row in range(column + 1, size):
            factor = matrix[row][column] / pivot
            for k in range(column, size):
                matrix[row][k] -= factor * matrix[column][k]
            vector[row] -= factor * vector[column]
    result = [0.0] * size
    for row in reversed(range(size)):
        result[row] = (vector[row] - sum(matrix[row][k] * result[k] for k in range(row + 1, size))) / matrix[row][row]
    return result


def line_law(theta_x, theta_y, depth_first, count, points=48):
    """Steering slopes (2^-8 sample per half pitch) and focus coefficients (2^-24 sample per unit of d2).

    At sampled receive samples the exact delay of every element, taken
    relative to the mean of the four corner elements, is fitted over the
    whole array by x, y and d2. The slopes are averaged over the line because
    the steering term is fixed for the line, while the d2 coefficient is kept
    for each sample.
    """
    ux, uy, uz = direction(theta_x, theta_y)
    depths = line_depths(ux, uy, uz, depth_first, count)
    indices = sorted({round(k * (count - 1) / (points - 1)) for k in range(points)})
    rows = [(x, y, CORNER_R2 - x * x - y * y) for x, y in ARRAY_POSITIONS]
    slopes_x = []
    slopes_y = []
    targets = []
    for i in indices:
        reference = corner_arrival(depths[i], ux, uy, uz)
        delays = [reference - arrival(x, y, depths[i], ux, uy, uz) for x, y in ARRAY_POSITIONS]
        gx, gy, a = solve(rows, delays)
        slopes_x.append(gx)
        slopes_y.append(gy)
        targets.append((i, a * 2**24))
    sx = sum(slopes_x) / len(slopes_x) * 256
    sy = sum(slopes_y) / len(slopes_y) * 256
    return sx, sy, targets


def fit_focus(targets):
    """Integer k0, k1, k2 with the smallest worst error against the targets.

    A focused receive line has k0 >= 0, k1 <= 0 and k2 >= 0, which keeps its
    focusing delay from going negative anywhere on the line.
    """
    def basis(i):
        return (4096.0, 2.0 * i, i * (i - 1) / 2.0)

    def worst(k0, k1, k2):
        return max(abs(4096 * k0 + 2 * k1 * i + k2 * i * (i - 1) / 2 - value) for i, value in targets)

    single = len(targets) < 3
    _, _, c2 = (0.0, 0.0, 0.0) if single else solve([basis(i) for i, _ in targets], [v for _, v in targets])
    best = None
    for k2 in range(round(c2) - 3, round(c2) + 4):
        if not 0 <= k2 <= 127 or (single and k2 != 0):
            continue
        residual = [v - k2 * i * (i - 1) / 2 for i, v in targets]
        if len(targets) < 2:
            c0, c1 = residual[0] / 4096, 0.0
        else:
            c0, c1 = solve([basis(i)[:2] for i, _ in targets], residual)
        for k1 in range(math.floor(c1) - 2, math.floor(c1) + 4):
            if not -512 <= k1 <= 0:
                continue
            rest = [v - 2 * k1 * i for (i, _), v in zip(targets, residual)]
            middle = (max(rest) + min(rest)) / 2 / 4096
            for k0 in range(math.floor(middle) - 1, math.floor(middle) + 3):
                if not 0 <= k0 <= 511:
                    continue
                error = worst(k0, k1, k2)
                if best is None or error < best[0]:
                    best = (error, k0, k1, k2)
    if best is None:
        raise ModelError("focus law does not fit the table fields")
    return best[1:]


def design_line(theta_x, theta_y, depth_first, count, seed=0):
    """Table entry for a line steered by (theta_x, theta_y) degrees, focused from `depth_first` metres on."""
    slope_x, slope_y, targets = line_law(theta_x, theta_y, depth_first, count)
    sx = round(slope_x)
    sy = round(slope_y)
    if not (-512 <= sx <= 511 and -512 <= sy <= 511):
        raise ModelError("steering slope does not fit the table fields")
    k0, k1, k2 = fit_focus(targets)
    return BeamEntry(seed=seed, sx=sx, sy=sy, k0=k0, k1=k1, k2=k2)
