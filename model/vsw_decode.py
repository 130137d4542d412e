# ============================================================================
# vsw_decode.py   Visibility stream decoder
# ============================================================================

from vsw_model import ESCAPE_VALUE, WORD_BITS, line_words


class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    @property
    def remaining(self):
        return len(self.words) * WORD_BITS - self.position

    def bit(self):
        if self.position >= len(self.words) * WORD_BITS:
            raise DecodeError(f"stream ends after {len(self.words)} words")
        word, offset = divmod(self.position, WORD_BITS)
        self.position += 1
        return (self.words[word] >> (WORD_BITS - 1 - offset)) & 1


def decode_stream(words, prim_count, strict=True):
    """Visibility bits of one bin for a pass of prim_count primitives."""
    reader = BitReader(words)
    bits = []
    while len(bits) < prim_count:
        zeros = 0
        while reader.bit() == 0:
            zeros += 1
            if zeros > 8:
                raise DecodeError(f"code prefix longer than 8 zeros at bit {reader.position}")
        code = 1
        for _ in range(zeros):
            code = (code << 1) | reader.bit()
        value = code - 1
        if value == ESCAPE_VALUE:
            bits.extend([0] * ESCAPE_VALUE)
        elif value < ESCAPE_VALUE:
            bits.extend([0] * value)
            bits.append(1)
        else:
            raise DecodeError(f"code value {value} above the escape")
    if strict:
        # The last code ends at the count, or one later with the flush's implied hit, and only
        # zero padding follows it, so every altered stream fails or decodes differently.
        if not (len(bits) == prim_count or (len(bits) == prim_count + 1 and bits[-1])):
            raise DecodeError(f"last code runs {len(bits) - prim_count} primitives past the count")
        if reader.remaining >= WORD_BITS:
            raise DecodeError(f"{reader.remaining} bits left after the last code")
        while reader.remaining:
            if reader.bit():
                raise DecodeError("nonzero padding after the last code")
    return bits[:prim_count]


def decode_lines(bin_index, lines, prim_count, strict=True):
    return decode_stream(line_words(bin_index, lines), prim_count, strict)
