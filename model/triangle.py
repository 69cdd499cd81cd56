from dataclasses import dataclass

WINDOW_W = 4
WINDOW_H = 2


@dataclass(frozen=True)
class TriangleResult:
    kind: str
    reason: str
    column: int
    windows: int
    footprint: tuple


def grid_column(config):
    return (1 << config.bins) - 1


def window_count(footprint, window_w=WINDOW_W, window_h=WINDOW_H):
    c0, c1, r0, r1 = footprint
    return -(-(c1 - c0 + 1) // window_w) * -(-(r1 - r0 + 1) // window_h)


def bin_test(config, vertices, footprint):
    width_shift = config.bin_width_log2 + 4
    height_shift = config.bin_height_log2 + 4
    bin_width = 1 << width_shift
    bin_height = 1 << height_shift

    edges = []
    for i in range(3):
        x0, y0 = vertices[i]
        x1, y1 = vertices[(i + 1) % 3]
        edges.append((y0 - y1, x1 - x0, x0, y0))

    c0, c1, r0, r1 = footprint
    column = 0
    for r in range(r0, r1 + 1):
        for c in range(c0, c1 + 1):
            hit = True
            for a, b, xe, ye in edges:
                x = c * bin_width + (bin_width - 1 if a > 0 else 0)
                y = r * bin_height + (bin_height - 1 if b > 0 else 0)
                if a * (x - xe) + b * (y - ye) < 0:
                    hit = False
                    break
            if hit:
                column |= 1 << (r * config.columns + c)
    return column


def set_up(config, vertices, window_w=WINDOW_W, window_h=WINDOW_H):
    if all(v.w_not_positive for v in vertices):
        return TriangleResult("culled", "w", 0, 1, None)
    if any(v.unsnappable for v in vertices):
        return TriangleResult("full", "unsnappable", grid_column(config), 1, None)

    points = [(v.x, v.y) for v in vertices]
    (x0, y0), (x1, y1), (x2, y2) = points
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    if area == 0:
        return TriangleResult("culled", "zero area", 0, 1, None)
    if config.front_cw:
        if area > 0:
            return TriangleResult("culled", "back", 0, 1, None)
        points = [points[0], points[2], points[1]]
    elif area < 0:
        return TriangleResult("culled", "back", 0, 1, None)

    width_shift = config.bin_width_log2 + 4
    height_shift = config.bin_height_log2 + 4
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    c0 = min(xs) >> width_shift
    c1 = max(xs) >> width_shift
    r0 = min(ys) >> height_shift
    r1 = max(ys) >> height_shift
    if c1 < 0 or r1 < 0 or c0 >= config.columns or r0 >= config.rows:
        return TriangleResult("culled", "outside", 0, 1, None)

    footprint = (max(c0, 0), min(c1, config.columns - 1),
                 max(r0, 0), min(r1, config.rows - 1))
    column = bin_test(config, points, footprint)
    windows = window_count(footprint, window_w, window_h)
    return TriangleResult("normal", "", column, windows, footprint)
