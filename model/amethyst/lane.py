"""Bit-exact model of the lane interpolator bank."""

SAMPLE_BITS = 6
WORD_SAMPLES = 24
SYMBOLS_MAX = 13
POSITION_MASK = (1 << 19) - 1
CTL_VALID = 1 << 1


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def samples(word):
    """Signed samples of a 144-bit word given as an int or as 24 samples, oldest first."""
    if isinstance(word, int):
        return [_signed(word >> (SAMPLE_BITS * k), SAMPLE_BITS) for k in range(WORD_SAMPLES)]
    return [_signed(sample, SAMPLE_BITS) for sample in word]


def pack_symbols(symbols):
    """sym_data of a word: symbol n at bits 8n+7..8n."""
    data = 0
    for n, symbol in enumerate(symbols):
        data |= (symbol & 0xFF) << (8 * n)
    return data


def index_mu(phase, step, n):
    position = (phase + n * step) & POSITION_MASK
    return position >> 14, (position >> 6) & 0xFF


def tap_offset(n, idx):
    low = 0 if n == 0 else -1
    high = 0 if n == SYMBOLS_MAX - 1 else 2
    return min(max(idx - 2 * n, low), high)


def taps(window, n, idx):
    """Taps (x_m1, x_0, x_1, x_2) of symbol n, with window[j + 1] holding W[j], j = -1..26."""
    base = 2 * n + tap_offset(n, idx)
    return tuple(window[base + t] for t in range(4))


def farrow(taps, mu):
    x_m1, x_0, x_1, x_2 = taps
    v2 = x_2 - x_1 - x_0 + x_m1
    v1 = -x_2 + 3 * x_1 - x_0 - x_m1
    u = (v1 << 8) + v2 * mu
    y = u * mu + (x_0 << 17)
    return min(max((y + (1 << 14)) >> 15, -128), 127)


def word(phase, step, count_code, ctl, word_prev_last_sample, word, next_word, dly_valid=1):
    """All 13 symbols of a word and its sym_mask (bit n for symbol n)."""
    window = [_signed(word_prev_last_sample, SAMPLE_BITS)] + samples(word) + samples(next_word)[:3]
    symbols = []
    for n in range(SYMBOLS_MAX):
        idx, mu = index_mu(phase, step, n)
        symbols.append(farrow(taps(window, n, idx), mu))
    count = 11 + min(count_code & 3, 2)
    valid = (ctl & CTL_VALID) and dly_valid
    mask = (1 << count) - 1 if valid else 0
    return symbols, mask


def _direction(symbol):
    return 1 if symbol >= 0 else -1


def mm_partial(symbols, mask, previous_symbol, first):
    """ted_err of a word and the symbol that the next word sees as its y_-1.

    previous_symbol is None when the previous word had no valid symbol. The returned
    symbol is the last valid one of this word, or None when it has none.
    """
    ted = 0
    for n in range(SYMBOLS_MAX):
        if not (mask >> n) & 1:
            continue
        if n > 0:
            earlier = symbols[n - 1]
        elif first:
            earlier = None
        else:
            earlier = previous_symbol
        if earlier is not None:
            ted += symbols[n] * _direction(earlier) - earlier * _direction(symbols[n])
    valid = [n for n in range(SYMBOLS_MAX) if (mask >> n) & 1]
    new_previous = symbols[valid[-1]] if valid else None
    return ted, new_previous
