#!/usr/bin/env python3
# ============================================================================
# selftest.py   Self-check of the model, decoder and vector cases
# ============================================================================

import random
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from vsw_decode import DecodeError, decode_lines, decode_stream
from vsw_model import (LINE_WORDS, PRIM_BITS, BinEncoder, Edge, Geometry, Line, Pass, Primitive,
                       SpacingError, bank_of, check_word_spacing, exp_golomb, line_words, pack,
                       read_tile_bin_cols, run_pass, run_passes, split_passes, stream_lines, unpack,
                       visibility)

GEOMETRY = Geometry(read_tile_bin_cols())
failures = []


def check(name):
    def wrap(function):
        try:
            detail = function()
        except Exception as error:
            failures.append(name)
            print(f"FAIL  {name}: {type(error).__name__}: {error}")
        else:
            print(f"ok    {name}" + (f": {detail}" if detail else ""))
        return function
    return wrap


def random_prim(rng, hit_rate):
    """Random fields, with hit_rate steering how often the box and edges let bins through."""
    edges = []
    for _ in range(3):
        edges.append(Edge(rng.randint(-32768, 32767), rng.randint(-32768, 32767),
                          rng.randint(-(1 << 29), (1 << 29) - 1)))
    if rng.random() < hit_rate:
        return Primitive(tuple(edges), rng.randint(0, 8), rng.randint(20, 31), 0, rng.randint(3, 7),
                         rng.getrandbits(1), rng.choice((0, 0, 1, 2, 4)), rng.getrandbits(1))
    return Primitive(tuple(edges), rng.randint(0, 31), rng.randint(0, 31), rng.randint(0, 7),
                     rng.randint(0, 7), rng.getrandbits(1), rng.getrandbits(3), rng.getrandbits(1))


def encode(bits):
    encoder = BinEncoder()
    for index, bit in enumerate(bits):
        encoder.step(bit, index)
    completions = list(encoder.completions)
    encoder.flush()
    return encoder, completions


# ============================================================================
# Primitive word and code
# ============================================================================

@check("primitive pack and unpack")
def _():
    rng = random.Random(1)
    extremes = Primitive((Edge(-32768, 32767, -(1 << 29)), Edge(32767, -32768, (1 << 29) - 1), Edge()),
                         31, 0, 7, 0, 1, 7, 1)
    for prim in [extremes] + [random_prim(rng, 0.5) for _ in range(2000)]:
        word = pack(prim)
        assert word >> PRIM_BITS == 0 and unpack(word) == prim
    assert unpack(pack(Primitive(pass_end=1))).pass_end
    for bad in (Primitive(edges=(Edge(a=32768), Edge(), Edge())), Primitive(x_min=32)):
        try:
            pack(bad)
        except ValueError:
            continue
        raise AssertionError("out-of-range field packed")


@check("Exp-Golomb codes")
def _():
    table = {0: (1, 1), 1: (2, 3), 2: (3, 3), 3: (4, 5), 6: (7, 5), 7: (8, 7), 254: (255, 15), 255: (256, 17)}
    for value, code in table.items():
        assert exp_golomb(value) == code, value


@check("negate before the corner is chosen")
def _():
    # A = -1 negated is +1, so bin 0 is tested at its right corner x = 8, where E = 1.
    prim = Primitive((Edge(-1, 0, 7), Edge(), Edge()), 0, 0, 0, 0, 0, 1, 1)
    visible = visibility(prim, 3, GEOMETRY)
    assert visible[GEOMETRY.bin_index(0, 0)] and sum(visible) == 1
    plain = Primitive((Edge(1, 0, -7), Edge(), Edge()), 0, 0, 0, 0, 0, 1, 0)
    assert visibility(plain, 3, GEOMETRY) == visible


# ============================================================================
# Round trips
# ============================================================================

@check("round trip on random bit patterns")
def _():
    rng = random.Random(2)
    for trial in range(400):
        rate = rng.choice((0.0, 0.002, 0.01, 0.1, 0.5, 0.9, 1.0))
        bits = [int(rng.random() < rate) for _ in range(rng.randint(0, 1500))]
        encoder, _ = encode(bits)
        assert decode_stream(encoder.words, len(bits)) == bits, trial
        lines = stream_lines(0, trial % GEOMETRY.num_bins, encoder.words)
        assert line_words(trial % GEOMETRY.num_bins, lines) == encoder.words
    return "400 sequences"


@check("round trip through the model on random primitives")
def _():
    rng = random.Random(3)
    checked = 0
    for size in range(4):
        for rate in (0.02, 0.3, 0.8):
            prims = [random_prim(rng, rate) for _ in range(rng.randint(300, 700))]
            result = run_pass(0, size, prims, GEOMETRY)
            for b in range(GEOMETRY.num_bins):
                lines = [line for line in result.lines if line.bin == b]
                assert decode_lines(b, lines, result.prim_count) == [int(v) for v in result.visibility[b]]
                checked += 1
    return f"{checked} bin streams"


@check("escape after 255 misses")
def _():
    for before in range(0, 40):
        bits = [1] * before + [0] * 255 + [1] + [0] * 600 + [1, 0]
        encoder, _ = encode(bits)
        assert decode_stream(encoder.words, len(bits)) == bits


# ============================================================================
# Word spacing bound
# ============================================================================

@check("a completion leaves fill 16 or less and no word within 10 primitives")
def _():
    for fill in range(17):
        for pattern in range(1 << 10):
            encoder = BinEncoder()
            encoder.fill = fill
            for index in range(10):
                encoder.step(pattern >> index & 1, index)
            assert not encoder.completions, (fill, pattern)
    rng = random.Random(4)
    for _ in range(200):
        encoder = BinEncoder()
        for index in range(2000):
            encoder.step(rng.random() < 0.4, index)
            if encoder.completions and encoder.completions[-1] == index:
                assert encoder.fill <= 16 and encoder.run == 0
        check_word_spacing(encoder.completions)


@check("escape at fill 31 completes the next word 11 primitives later")
def _():
    bits = [1] * 31 + [0] * 255 + [1] + [0, 1] * 5
    encoder, completions = encode(bits)
    assert completions[-2:] == [285, 296], completions
    check_word_spacing(completions)
    return "completions at 285 and 296"


@check("spacing check rejects words 10 primitives apart")
def _():
    try:
        check_word_spacing([40, 50], 7)
    except SpacingError:
        return None
    raise AssertionError("no error raised")


# ============================================================================
# Deliberate faults
# ============================================================================

@check("every single-bit corruption of a stream is detected")
def _():
    rng = random.Random(5)
    flips = 0
    for _ in range(40):
        bits = [int(rng.random() < rng.choice((0.05, 0.45, 0.9))) for _ in range(rng.randint(20, 300))]
        encoder, _ = encode(bits)
        for index in range(len(encoder.words)):
            for bit in range(32):
                words = list(encoder.words)
                words[index] ^= 1 << bit
                try:
                    assert decode_stream(words, len(bits)) != bits, f"flip of word {index} bit {bit} missed"
                except DecodeError:
                    pass
                flips += 1
        if encoder.words:
            try:
                assert decode_stream(encoder.words[:-1], len(bits)) != bits, "dropped word missed"
            except DecodeError:
                pass
    return f"{flips} flips"


# ============================================================================
# Vector cases
# ============================================================================

def parse(text):
    rows = text.splitlines()
    assert rows[0] == gen_cases.HEADER, "missing generator header"
    return [int(row, 16) for row in rows[1:]]


def compare_case(name, texts):
    """Model and decoder against one case's files, returning the model results."""
    transfers = parse(texts["prims.hex"])
    lines = parse(texts["lines.hex"])
    meta = parse(texts["meta.hex"])
    count = meta[2]
    assert meta[0] == len(transfers) and meta[1] == len(lines), "entry counts"
    gaps = [entry >> 208 for entry in transfers]
    assert all(gap < 16 for gap in gaps)
    prims = [unpack(entry & ((1 << 208) - 1)) for entry in transfers]
    sizes = meta[4 + count:4 + 2 * count]
    passes = [Pass(size, items) for size, items in zip(sizes, split_passes(prims))]
    assert len(passes) == count and meta[3] == sizes[0]
    results = run_passes(passes, GEOMETRY)
    expected = [line for result in results for line in result.lines]
    assert [gen_cases.line_entry(line) for line in expected] == lines, "lines differ from the model"
    assert meta[4:4 + count] == [result.prim_count for result in results], "PRIM_COUNT"
    assert meta[4 + 2 * count:4 + 3 * count] == [len(result.lines) for result in results], "line counts"
    assert meta[4 + 3 * count:4 + 4 * count] == [sum(result.code_bits) for result in results], "code bits"
    assert len(meta) == 6 + 4 * count

    # Decode each bin's stream from the file's own lines
    by_bin = {}
    for entry in lines:
        line = Line(entry >> 312 & 0xFF, entry >> 304 & 0xFF, entry >> 288 & 0xFFFF,
                    entry >> 256 & 0xFFFFFFFF, entry & ((1 << 256) - 1))
        assert line.data & ~strobe_mask(line.strobe) == 0, "data under a zero strobe"
        by_bin.setdefault((line.pass_index, line.bin), []).append(line)
    for result in results:
        for b in range(GEOMETRY.num_bins):
            bits = decode_lines(b, by_bin.get((result.index, b), []), result.prim_count)
            assert bits == [int(v) for v in result.visibility[b]], f"pass {result.index} bin {b}"
    return results


def strobe_mask(strobe):
    return sum(0xFF << (8 * byte) for byte in range(32) if strobe >> byte & 1)


def completions_at(result):
    counter = Counter()
    for completions in result.completions:
        counter.update(index for index in completions if index is not None)
    return counter


def case_properties(name, results):
    if name == "lockstep":
        together = completions_at(results[0])
        full = sum(1 for count in together.values() if count == GEOMETRY.num_bins)
        assert full >= 40, f"only {full} primitives complete a word in every bin"
        return f"{full} primitives complete a word in all bins"
    if name == "dense":
        result = results[0]
        tile = range(GEOMETRY.bins_per_tile)
        together = 0
        for index, count in completions_at(result).items():
            slots = [(b, result.completions[b].index(index)) for b in tile if index in result.completions[b]]
            if len(slots) == len(tile):
                together += 1
                banks = {bank_of(b, (n + b) % LINE_WORDS) for b, n in slots}
                assert len(banks) == 1, f"tile 0 words of primitive {index} in banks {banks}"
        assert together >= 12, f"tile 0 completes together on {together} primitives only"
        spacing = min(later - earlier for words in result.completions
                      for earlier, later in zip(words, words[1:]) if later is not None)
        assert spacing == 11, spacing
        return f"tile 0 completes {together} times together into one bank, closest words 11 primitives apart"
    if name == "pass_end":
        counts = Counter(len(words) for result in results for words in result.words)
        for words in (0, 1, 7, 8, 9):
            assert counts[words], f"no bin with {words} words"
        two_at_flush = sum(1 for words in results[0].completions if words[-2:] == [None, None])
        assert two_at_flush, "no bin pushes two words at pass_end"
        last = completions_at(results[1])[results[1].prim_count - 1]
        assert last == GEOMETRY.num_bins, "last primitive of the second pass"
        return f"word counts {sorted(counts)[:4]}..{max(counts)}, {two_at_flush} bins push two words at pass_end"
    return None


def case_figures(results):
    prims = sum(result.prim_count for result in results)
    lines = sum(len(result.lines) for result in results)
    density = gen_cases.density(results, GEOMETRY)
    return f"{prims} primitives, {lines} lines, {density:.3f} bits/bin/primitive"


@check("a corrupted expected line fails the case comparison")
def _():
    case = gen_cases.case_pass_end(GEOMETRY)
    texts, _ = gen_cases.render(case, GEOMETRY)
    lines = texts["lines.hex"].splitlines()
    entry = int(lines[5], 16) ^ (1 << 17)
    lines[5] = f"{entry:084x}"
    try:
        compare_case("pass_end", {**texts, "lines.hex": "\n".join(lines) + "\n"})
    except AssertionError:
        return None
    raise AssertionError("corrupted line accepted")


for case_name in gen_cases.BUILDERS:
    folder = gen_cases.CASES_DIR / case_name

    @check(f"case {case_name}")
    def _():
        texts = {name: (folder / name).read_text() for name in ("prims.hex", "lines.hex", "meta.hex")}
        results = compare_case(case_name, texts)
        detail = case_properties(case_name, results)
        regenerated, _ = gen_cases.render(gen_cases.BUILDERS[case_name](GEOMETRY), GEOMETRY)
        assert regenerated == texts, "files differ from the generator's output"
        return case_figures(results) + (f"; {detail}" if detail else "")


print(f"{len(failures)} failed" if failures else "all checks passed")
sys.exit(1 if failures else 0)
