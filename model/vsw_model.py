# ============================================================================
# vsw_model.py   Bit-exact reference model of the stream writer
# ============================================================================

import re
from dataclasses import dataclass, field
from pathlib import Path

# ============================================================================
# Sizes
# ============================================================================

NUM_TILES    = 8
TILE_ROWS    = 4
NUM_BANKS    = 4
LINE_WORDS   = 8
WORD_BITS    = 32
PRIM_BITS    = 208
ESCAPE_VALUE = 255
RUN_LIMIT    = 254
WORD_SPACING = 11

A_RANGE = (-(1 << 15), (1 << 15) - 1)
C_RANGE = (-(1 << 29), (1 << 29) - 1)

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "vsw_pkg.sv"


def read_tile_bin_cols(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+TILE_BIN_COLS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise ValueError(f"TILE_BIN_COLS not found in {path}")
    return int(match.group(1))


class Geometry:
    def __init__(self, tile_bin_cols=4):
        self.tile_bin_cols = tile_bin_cols
        self.bins_per_tile = TILE_ROWS * tile_bin_cols
        self.num_bins = NUM_TILES * self.bins_per_tile
        self.columns = NUM_TILES * tile_bin_cols
        self.rows = TILE_ROWS

    def bin_index(self, gx, gy):
        tile, column = divmod(gx, self.tile_bin_cols)
        return tile * self.bins_per_tile + gy * self.tile_bin_cols + column

    def bin_position(self, index):
        tile, local = divmod(index, self.bins_per_tile)
        gy, column = divmod(local, self.tile_bin_cols)
        return tile * self.tile_bin_cols + column, gy

    def tile_columns(self, tile):
        return range(tile * self.tile_bin_cols, (tile + 1) * self.tile_bin_cols)


# ============================================================================
# Primitive word
# ============================================================================

@dataclass(frozen=True)
class Edge:
    a: int = 0
    b: int = 0
    c: int = 0


@dataclass(frozen=True)
class Primitive:
    edges: tuple = (Edge(), Edge(), Edge())
    x_min: int = 0
    x_max: int = 0
    y_min: int = 0
    y_max: int = 0
    inclusive: int = 0
    edge_en: int = 0
    negate: int = 0
    pass_end: int = 0


PASS_END = Primitive(pass_end=1)


def _field(value, width, signed, name):
    low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside {width}-bit {'signed' if signed else 'unsigned'} range")
    return value & ((1 << width) - 1)


def _signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def pack(prim):
    if prim.pass_end:
        return 1 << 207
    word = 0
    for k, edge in enumerate(prim.edges):
        base = 62 * k
        word |= _field(edge.a, 16, True, f"edge {k} A") << base
        word |= _field(edge.b, 16, True, f"edge {k} B") << (base + 16)
        word |= _field(edge.c, 30, True, f"edge {k} C") << (base + 32)
    word |= _field(prim.x_min, 5, False, "x_min") << 186
    word |= _field(prim.x_max, 5, False, "x_max") << 191
    word |= _field(prim.y_min, 3, False, "y_min") << 196
    word |= _field(prim.y_max, 3, False, "y_max") << 199
    word |= _field(prim.inclusive, 1, False, "inclusive") << 202
    word |= _field(prim.edge_en, 3, False, "edge_en") << 203
    word |= _field(prim.negate, 1, False, "negate") << 206
    return word


def unpack(word):
    if word >> PRIM_BITS:
        raise ValueError("primitive word wider than 208 bits")
    if (word >> 207) & 1:
        return PASS_END
    edges = []
    for k in range(3):
        base = 62 * k
        edges.append(Edge(_signed((word >> base) & 0xFFFF, 16),
                          _signed((word >> (base + 16)) & 0xFFFF, 16),
                          _signed((word >> (base + 32)) & 0x3FFFFFFF, 30)))
    return Primitive(edges=tuple(edges),
                     x_min=(word >> 186) & 0x1F,
                     x_max=(word >> 191) & 0x1F,
                     y_min=(word >> 196) & 0x7,
                     y_max=(word >> 199) & 0x7,
                     inclusive=(word >> 202) & 1,
                     edge_en=(word >> 203) & 0x7,
                     negate=(word >> 206) & 1)


# ============================================================================
# Edge test
# ============================================================================

def effective_edge(edge, negate):
    if negate:
        return -edge.a, -edge.b, -edge.c
    return edge.a, edge.b, edge.c


def edge_sums(prim, shift, geometry):
    """Per enabled edge: the column terms A'x and the row terms B'y + C' at the corners."""
    terms = []
    for k, edge in enumerate(prim.edges):
        if not (prim.edge_en >> k) & 1:
            continue
        a, b, c = effective_edge(edge, prim.negate)
        x_step = 1 if a > 0 else 0
        y_step = 1 if b > 0 else 0
        columns = [a * ((gx + x_step) << shift) for gx in range(geometry.columns)]
        rows = [b * ((gy + y_step) << shift) + c for gy in range(geometry.rows)]
        terms.append((columns, rows))
    return terms


def visibility(prim, shift, geometry):
    """One visibility bit per global bin, indexed by bin number."""
    visible = [False] * geometry.num_bins
    x_high = min(prim.x_max, geometry.columns - 1)
    y_high = min(prim.y_max, geometry.rows - 1)
    if prim.x_min > x_high or prim.y_min > y_high:
        return visible
    terms = edge_sums(prim, shift, geometry)
    for gy in range(prim.y_min, y_high + 1):
        for gx in range(prim.x_min, x_high + 1):
            for columns, rows in terms:
                total = columns[gx] + rows[gy]
                if total < 0 or (total == 0 and not prim.inclusive):
                    break
            else:
                visible[geometry.bin_index(gx, gy)] = True
    return visible


# ============================================================================
# Run-length coder
# ============================================================================

def exp_golomb(value):
    """Order-0 Exp-Golomb code of value as (code, length), where the code equals value + 1."""
    code = value + 1
    return code, 2 * (code.bit_length() - 1) + 1


class BinEncoder:
    def __init__(self):
        self.run = 0
        self.fill = 0
        self.partial = 0
        self.words = []
        self.completions = []
        self.code_bits = 0
        self.flush_bits = 0

    def _emit(self, value, index):
        code, length = exp_golomb(value)
        total = self.fill + length
        if total < WORD_BITS:
            self.partial |= code << (WORD_BITS - total)
            self.fill = total
        else:
            spill = total - WORD_BITS
            self.partial |= code >> spill
            self.words.append(self.partial)
            self.completions.append(index)
            self.partial = (code & ((1 << spill) - 1)) << (WORD_BITS - spill) if spill else 0
            self.fill = spill
        return length

    def step(self, visible, index):
        if visible:
            self.code_bits += self._emit(self.run, index)
            self.run = 0
        elif self.run == RUN_LIMIT:
            self.code_bits += self._emit(ESCAPE_VALUE, index)
            self.run = 0
        else:
            self.run += 1

    def flush(self):
        # The implied hit closes the last run, and the decoder stops before it.
        if self.run:
            self.flush_bits += self._emit(self.run, None)
            self.run = 0
        if self.fill:
            self.words.append(self.partial)
            self.completions.append(None)
        self.fill = 0
        self.partial = 0


class SpacingError(Exception):
    pass


def check_word_spacing(completions, bin_index=None, spacing=WORD_SPACING):
    """Raise when two words complete within fewer than spacing primitives (flush excluded)."""
    previous = None
    for index in completions:
        if index is None:
            continue
        if previous is not None and index - previous < spacing:
            raise SpacingError(f"bin {bin_index}: words completed at primitives {previous} and {index}")
        previous = index


# ============================================================================
# Stream layout and lines
# ============================================================================

def line_slot(bin_index, word_index):
    """Line index and line position of stream word word_index."""
    return divmod(word_index + bin_index % LINE_WORDS, LINE_WORDS)


def bank_of(bin_index, position):
    return ((position >> 1) + (bin_index & 3)) % NUM_BANKS


@dataclass(frozen=True)
class Line:
    pass_index: int
    bin: int
    line: int
    strobe: int
    data: int


def stream_lines(pass_index, bin_index, words):
    lines = {}
    for word_index, word in enumerate(words):
        line, position = line_slot(bin_index, word_index)
        strobe, data = lines.get(line, (0, 0))
        lines[line] = (strobe | 0xF << (4 * position), data | word << (WORD_BITS * position))
    return [Line(pass_index, bin_index, line, strobe, data) for line, (strobe, data) in sorted(lines.items())]


def line_words(bin_index, lines):
    """Stream words of one bin back from its lines, checking that the strobes are contiguous."""
    words = []
    for expected, line in enumerate(sorted(lines, key=lambda item: item.line)):
        if line.line != expected:
            raise ValueError(f"bin {bin_index}: line {expected} missing")
        for position in range(LINE_WORDS):
            enabled = (line.strobe >> (4 * position)) & 0xF
            word_index = line.line * LINE_WORDS + position - bin_index % LINE_WORDS
            if enabled == 0xF:
                if word_index != len(words):
                    raise ValueError(f"bin {bin_index}: strobe gap before line {line.line} position {position}")
                words.append((line.data >> (WORD_BITS * position)) & 0xFFFFFFFF)
            elif enabled:
                raise ValueError(f"bin {bin_index}: partial word strobe in line {line.line}")
    return words


# ============================================================================
# Passes
# ============================================================================

@dataclass
class Pass:
    bin_size: int
    prims: list


@dataclass
class PassResult:
    index: int
    bin_size: int
    prim_count: int
    visibility: list
    words: list
    completions: list
    code_bits: list
    flush_bits: list
    lines: list = field(default_factory=list)

    @property
    def density(self):
        if not self.prim_count:
            return 0.0
        return sum(self.code_bits) / (len(self.code_bits) * self.prim_count)


def run_pass(index, bin_size, prims, geometry, keep_visibility=True):
    if not 0 <= bin_size <= 3:
        raise ValueError(f"bin size {bin_size} outside 0..3")
    shift = 3 + bin_size
    encoders = [BinEncoder() for _ in range(geometry.num_bins)]
    history = [[] for _ in range(geometry.num_bins)] if keep_visibility else None
    for prim_index, prim in enumerate(prims):
        if prim.pass_end:
            raise ValueError("pass_end inside a pass")
        visible = visibility(prim, shift, geometry)
        for bin_index, encoder in enumerate(encoders):
            encoder.step(visible[bin_index], prim_index)
            if history is not None:
                history[bin_index].append(visible[bin_index])
    for bin_index, encoder in enumerate(encoders):
        check_word_spacing(encoder.completions, bin_index)
        encoder.flush()
    result = PassResult(index, bin_size, len(prims), history,
                        [encoder.words for encoder in encoders],
                        [encoder.completions for encoder in encoders],
                        [encoder.code_bits for encoder in encoders],
                        [encoder.flush_bits for encoder in encoders])
    for bin_index, words in enumerate(result.words):
        result.lines.extend(stream_lines(index, bin_index, words))
    return result


def run_passes(passes, geometry, keep_visibility=True):
    return [run_pass(index, item.bin_size, item.prims, geometry, keep_visibility)
            for index, item in enumerate(passes)]


def transfers(passes):
    """Link transfers of a case: each pass's primitives followed by its pass_end."""
    for item in passes:
        yield from item.prims
        yield PASS_END


def split_passes(prims):
    """Primitive lists per pass from a transfer list that ends with pass_end."""
    passes, current = [], []
    for prim in prims:
        if prim.pass_end:
            passes.append(current)
            current = []
        else:
            current.append(prim)
    if current:
        raise ValueError("transfer list does not end with pass_end")
    return passes
