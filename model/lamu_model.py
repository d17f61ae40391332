#!/usr/bin/env python3
import sys

TILE_WIDTH = 64
TILE_HEIGHT = 32
BEAT_BYTES = 16
BURST_BYTES = 64
BURST_BEATS = BURST_BYTES // BEAT_BYTES
PAGE_BYTES = 4096
PIXEL_MASK = 0xFFF
PIXEL_MAX = 4095
DEFAULT_THRESHOLD = 32
IDENTITY_COEFFICIENTS = (64, 0, 0, 0, 0, 0)
IDENTIFIERS = {0x0100: 0x4C4D0100, 0x0101: 0x4C4D0101}
IDENTIFIER = IDENTIFIERS[0x0100]
BYPASS = 0x100

# coefficient groups
GROUP_OFFSETS = (
    ((0, 0),),
    ((0, -1), (0, 1), (-1, 0), (1, 0)),
    ((-1, -1), (-1, 1), (1, -1), (1, 1)),
    ((0, -2), (0, 2), (-2, 0), (2, 0)),
    ((-1, -2), (-1, 2), (1, -2), (1, 2), (-2, -1), (-2, 1), (2, -1), (2, 1)),
    ((-2, -2), (-2, 2), (2, -2), (2, 2)),
)
NEIGHBOUR_OFFSETS = GROUP_OFFSETS[3] + GROUP_OFFSETS[5]


def replicate(coordinate, size):
    # nearest in-frame coordinate of the same parity, for a halo of two
    if coordinate < 0:
        return coordinate + 2
    if coordinate >= size:
        return coordinate - 2
    return coordinate


def phase(x, y):
    return (y % 2) * 2 + (x % 2)


def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def filter_pixel(frame, width, height, x, y, threshold, coefficients, bypass=False):
    """Return (output, replaced, margin, unclipped) for pixel (x, y).

    margin is 256 |8p - S| - T S, so the centre is replaced when margin > 0,
    unless bypass (revision 0x0101 only) is set.
    """
    def sample(dx, dy):
        column = replicate(x + dx, width)
        row = replicate(y + dy, height)
        return frame[row][column] & PIXEL_MASK

    centre = sample(0, 0)
    neighbour_sum = sum(sample(dx, dy) for dx, dy in NEIGHBOUR_OFFSETS)
    margin = 256 * abs(8 * centre - neighbour_sum) - threshold * neighbour_sum
    replaced = margin > 0 and not bypass
    if replaced:
        centre = (neighbour_sum + 4) >> 3

    total = coefficients[0] * centre
    for group in range(1, 6):
        group_sum = sum(sample(dx, dy) for dx, dy in GROUP_OFFSETS[group])
        total += coefficients[group] * group_sum

    unclipped = (total + 32) >> 6
    output = min(max(unclipped, 0), PIXEL_MAX)
    return output, replaced, margin, unclipped


def filter_frame(frame, width, height, threshold, kernels, statistics=None, bypass=False):
    """Filter a frame of containers; kernels[p] holds c0..c5 of phase p."""
    check_geometry(width, height)
    output = []
    for y in range(height):
        row = []
        for x in range(width):
            result = filter_pixel(frame, width, height, x, y, threshold, kernels[phase(x, y)], bypass)
            row.append(result[0])
            if statistics is not None:
                statistics.append((x, y) + result)
        output.append(row)
    return output


def check_geometry(width, height):
    if width < 8 or height < 8 or width % 2 or height % 2:
        raise ValueError("frame must be even and at least 8 x 8, got %d x %d" % (width, height))


def frame_rows(width, height, address, stride):
    return [(address + y * stride, address + y * stride + 2 * width) for y in range(height)]


def check_frames(width, height, source, source_stride, destination, destination_stride):
    # overlapping frames give an undefined output, so the model refuses them
    rows = sorted(frame_rows(width, height, source, source_stride) +
                  frame_rows(width, height, destination, destination_stride))
    for (start, end), (next_start, _) in zip(rows, rows[1:]):
        if next_start < end:
            raise ValueError("source and destination frames overlap at 0x%x" % next_start)


# registers

def threshold_word(threshold, bypass=False):
    return (threshold & 0xFF) | (BYPASS if bypass else 0)


def coefficient_words(kernel):
    low = 0
    for index in range(4):
        low |= (kernel[index] & 0xFF) << (8 * index)
    high = (kernel[4] & 0xFF) | ((kernel[5] & 0xFF) << 8)
    return low, high


def kernel_from_words(low, high):
    values = [signed_byte(low >> (8 * index)) for index in range(4)]
    values.append(signed_byte(high))
    values.append(signed_byte(high >> 8))
    return tuple(values)


# tiles

def tile_counts(width, height):
    return (width + TILE_WIDTH - 1) // TILE_WIDTH, (height + TILE_HEIGHT - 1) // TILE_HEIGHT


def full_tiles(width, height):
    return (width // TILE_WIDTH) * (height // TILE_HEIGHT)


def write_bursts(width, height, address, stride):
    """Write bursts in tile raster order: (tile, address, strobes of the four beats)."""
    tiles_x, tiles_y = tile_counts(width, height)
    bursts = []
    for tile_y in range(tiles_y):
        for tile_x in range(tiles_x):
            for local_row in range(TILE_HEIGHT):
                row = tile_y * TILE_HEIGHT + local_row
                if row >= height:
                    break
                for half in range(2):
                    first_column = tile_x * TILE_WIDTH + half * 32
                    if first_column >= width:
                        continue
                    strobes = []
                    for beat in range(BURST_BEATS):
                        strobe = 0
                        for byte in range(BEAT_BYTES):
                            column = first_column + (beat * BEAT_BYTES + byte) // 2
                            if column < width:
                                strobe |= 1 << byte
                        strobes.append(strobe)
                    burst_address = address + row * stride + 2 * first_column
                    bursts.append(((tile_x, tile_y), burst_address, strobes))
    return bursts


def readable_row_bytes(width):
    """Bytes of a source row that a beat may touch: every beat holding an in-frame pixel."""
    return -(-2 * width // BEAT_BYTES) * BEAT_BYTES


def may_read(beat_address, width, height, address, stride):
    offset = beat_address - address
    if offset < 0 or beat_address % BEAT_BYTES:
        return False
    row, column_byte = divmod(offset, stride)
    return row < height and column_byte < readable_row_bytes(width)


def read_bursts(width, height, address, stride):
    """The plan's reads: one burst per in-frame tile-local row, split at 4 KB."""
    tiles_x, tiles_y = tile_counts(width, height)
    bursts = []
    for tile_y in range(tiles_y):
        for tile_x in range(tiles_x):
            beats = sum(1 for beat in range(9) if tile_x * TILE_WIDTH + 8 * beat < width)
            for local_row in range(TILE_HEIGHT + 4):
                row = tile_y * TILE_HEIGHT - 2 + local_row
                if row < 0 or row >= height:
                    continue
                start = address + row * stride + 2 * tile_x * TILE_WIDTH
                end = start + beats * BEAT_BYTES
                page_end = (start // PAGE_BYTES + 1) * PAGE_BYTES
                if end > page_end:
                    bursts.append((start, (page_end - start) // BEAT_BYTES))
                    bursts.append((page_end, (end - page_end) // BEAT_BYTES))
                else:
                    bursts.append((start, beats))
    return bursts


# memory images

def pack_words(containers):
    """Pack 16-bit containers, lowest address first, into 128-bit words."""
    words = []
    for start in range(0, len(containers), 8):
        word = 0
        for index, value in enumerate(containers[start:start + 8]):
            word |= (value & 0xFFFF) << (16 * index)
        words.append(word)
    return words


def frame_image(frame, width, height, stride, padding):
    """Containers of a frame laid out with its stride; padding(row, index) fills the rest."""
    containers = []
    for row in range(height):
        for index in range(stride // 2):
            if index < width:
                containers.append(frame[row][index])
            else:
                containers.append(padding(row, index))
    return pack_words(containers)


def destination_image(output, width, height, stride, fill):
    """Destination with one stride of guard above and below the frame."""
    containers = [fill] * (stride // 2)
    for row in range(height):
        for index in range(stride // 2):
            containers.append(output[row][index] if index < width else fill)
    containers.extend([fill] * (stride // 2))
    return pack_words(containers)


# self-test

def self_test():
    failures = []

    def expect(name, value, wanted):
        if value != wanted:
            failures.append("%s: %r, expected %r" % (name, value, wanted))

    # edge replication
    expect("replicate -2", replicate(-2, 10), 0)
    expect("replicate -1", replicate(-1, 10), 1)
    expect("replicate W", replicate(10, 10), 8)
    expect("replicate W+1", replicate(11, 10), 9)
    expect("replicate inside", replicate(5, 10), 5)

    # identity kernel on a smooth frame
    width = 12
    height = 10
    smooth = [[1000 + 3 * x + 5 * y for x in range(width)] for y in range(height)]
    identity = [IDENTITY_COEFFICIENTS] * 4
    expect("identity", filter_frame(smooth, width, height, DEFAULT_THRESHOLD, identity), smooth)

    # upper container bits are ignored
    dirty = [[value | 0xA000 for value in row] for row in smooth]
    expect("container bits", filter_frame(dirty, width, height, DEFAULT_THRESHOLD, identity), smooth)

    # replacement at the threshold: flat 800, T = 32 gives a limit of |p - 800| = 100
    for centre, replaced in ((900, False), (901, True), (700, False), (699, True)):
        flat = [[800] * width for _ in range(height)]
        flat[4][6] = centre
        result = filter_pixel(flat, width, height, 6, 4, DEFAULT_THRESHOLD, IDENTITY_COEFFICIENTS)
        expect("replace %d" % centre, result[1], replaced)
        expect("replace %d output" % centre, result[0], 800 if replaced else centre)

    # a replaced centre rounds half up
    flat = [[800] * width for _ in range(height)]
    flat[2][2] = 805
    flat[4][6] = 3000
    result = filter_pixel(flat, width, height, 8, 8, 0, IDENTITY_COEFFICIENTS)
    expect("threshold 0 keeps an even centre", result[1], False)
    result = filter_pixel(flat, width, height, 4, 2, 0, IDENTITY_COEFFICIENTS)
    expect("rounded replacement", result[0], (800 * 6 + 805 + 3000 + 4) >> 3)

    # bypass keeps the centre and leaves the kernel as it is
    flat = [[800] * width for _ in range(height)]
    flat[4][6] = 4095
    flat[0][0] = 0
    smoothing = (32, 4, 2, 1, 0, 0)
    result = filter_pixel(flat, width, height, 6, 4, 255, IDENTITY_COEFFICIENTS)
    expect("threshold 255 replaces a hot pixel", result[1], True)
    result = filter_pixel(flat, width, height, 6, 4, 255, IDENTITY_COEFFICIENTS, bypass=True)
    expect("bypass keeps a hot pixel", result[:2], (4095, False))
    result = filter_pixel(flat, width, height, 6, 4, 32, smoothing, bypass=True)
    expect("bypass kernel", result[0], (32 * 4095 + 800 * (16 + 8 + 4) + 32) >> 6)
    # the corner is three of its own eight neighbours after replication
    result = filter_pixel(flat, width, height, 0, 0, 32, IDENTITY_COEFFICIENTS)
    expect("cold corner replaced", result[:2], ((800 * 5 + 4) >> 3, True))
    result = filter_pixel(flat, width, height, 0, 0, 32, IDENTITY_COEFFICIENTS, bypass=True)
    expect("bypass keeps a cold corner", result[:2], (0, False))
    result = filter_pixel(flat, width, height, 2, 8, 32, smoothing, bypass=True)
    expect("bypass without outlier", result[0], filter_pixel(flat, width, height, 2, 8, 32, smoothing)[0])
    expect("threshold word", threshold_word(32, True), 0x120)
    expect("revision 0x0101", IDENTIFIERS[0x0101] & 0xFFFF, 0x0101)

    # corner pixel takes replicated neighbours of its own colour
    ramp = [[x + 100 * y for x in range(width)] for y in range(height)]
    kernel = (0, 0, 0, 0, 0, 16)
    result = filter_pixel(ramp, width, height, 0, 0, 255, kernel)
    diagonal = ramp[0][0] + ramp[0][2] + ramp[2][0] + ramp[2][2]
    expect("corner diagonal", result[3], (16 * diagonal + 32) >> 6)

    # kernel groups, rounding and clipping
    grid = [[100 + 7 * x + 13 * y for x in range(width)] for y in range(height)]
    x, y = 5, 5
    groups = [sum(grid[y + dy][x + dx] for dx, dy in offsets) for offsets in GROUP_OFFSETS]
    kernel = (3, -5, 7, -11, 13, -17)
    total = sum(c * g for c, g in zip(kernel, groups))
    result = filter_pixel(grid, width, height, x, y, 255, kernel)
    expect("kernel sum", result[3], (total + 32) >> 6)
    expect("arithmetic shift", (-33 + 32) >> 6, -1)
    bright = [[4000] * width for _ in range(height)]
    expect("clip high", filter_pixel(bright, width, height, 4, 4, 32, (127, 0, 0, 0, 0, 0))[0], PIXEL_MAX)
    expect("clip low", filter_pixel(bright, width, height, 4, 4, 32, (-128, 0, 0, 0, 0, 0))[0], 0)
    expect("kernel words", kernel_from_words(*coefficient_words((-128, 127, -1, 0, 5, -6))), (-128, 127, -1, 0, 5, -6))
    expect("identity words", coefficient_words(IDENTITY_COEFFICIENTS), (0x40, 0))

    # write bursts and strobes
    bursts = write_bursts(200, 72, 0x1000, 512)
    expect("burst count", len(bursts), 72 * 7)
    last_of_row = [burst for burst in bursts if burst[1] == 0x1000 + 384]
    expect("right edge strobes", last_of_row[0][2], [0xFFFF, 0, 0, 0])
    expect("8x8 bursts", len(write_bursts(8, 8, 0, 64)), 8)
    expect("full tiles", full_tiles(200, 72), 6)

    # readable bytes and 4 KB splits
    expect("readable 200", readable_row_bytes(200), 400)
    expect("readable 66", readable_row_bytes(66), 144)
    expect("read past row", may_read(0x1000 + 400, 200, 72, 0x1000, 512), False)
    expect("read below frame", may_read(0x1000 + 72 * 512, 200, 72, 0x1000, 512), False)
    for start, beats in read_bursts(200, 72, 0xF40, 448):
        if start // PAGE_BYTES != (start + beats * BEAT_BYTES - 1) // PAGE_BYTES:
            failures.append("read burst at %x crosses 4 KB" % start)
        for beat in range(beats):
            if not may_read(start + BEAT_BYTES * beat, 200, 72, 0xF40, 448):
                failures.append("planned read at %x outside the frame" % (start + BEAT_BYTES * beat))

    # overlapping frames
    check_frames(200, 72, 0x10000, 512, 0x10000 + 72 * 512, 512)
    check_frames(200, 72, 0x10000, 1024, 0x10000 + 512, 1024)
    for name, destination in (("in place", 0x10000), ("last row", 0x10000 + 71 * 512 + 384)):
        try:
            check_frames(200, 72, 0x10000, 512, destination, 512)
            failures.append("%s frames accepted" % name)
        except ValueError:
            pass

    for failure in failures:
        print("FAIL " + failure)
    print("model self-test: %s" % ("FAIL" if failures else "PASS"))
    return not failures


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
