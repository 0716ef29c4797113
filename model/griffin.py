import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import constants as constant_generator

PRIME = constant_generator.PRIME
STATE_WORDS = 16
DIGEST_WORDS = 8
ROUNDS = 10
INVERSE_EXPONENT = 1_717_986_917
CHAIN_PRODUCTS = 37
M4 = ((5, 7, 1, 3), (4, 6, 1, 1), (1, 3, 5, 7), (1, 1, 4, 6))

assert INVERSE_EXPONENT == 0x66666665
assert (5 * INVERSE_EXPONENT) % (PRIME - 1) == 1


def add(*values):
    return sum(values) % PRIME


def multiply(a, b):
    return (a * b) % PRIME


def fifth_power(x):
    square = multiply(x, x)
    fourth = multiply(square, square)
    return multiply(fourth, x)


class ProductCounter:
    def __init__(self):
        self.count = 0

    def multiply(self, a, b):
        self.count += 1
        return multiply(a, b)

    def square(self, a, times=1):
        for _ in range(times):
            a = self.multiply(a, a)
        return a


def inverse_power_chain(x):
    unit = ProductCounter()

    # saved powers
    x2 = unit.multiply(x, x)
    x3 = unit.multiply(x2, x)
    x5 = unit.multiply(x3, x2)
    x6 = unit.multiply(x3, x3)
    x12 = unit.multiply(x6, x6)

    accumulator = unit.square(x12, 4)
    xcc = unit.multiply(accumulator, x12)

    # 0xcccc, 0xcccccc
    accumulator = unit.square(xcc, 8)
    accumulator = unit.multiply(accumulator, xcc)
    accumulator = unit.square(accumulator, 8)
    accumulator = unit.multiply(accumulator, xcc)

    # 0xccccccc, then times 8 plus 5
    accumulator = unit.square(accumulator, 4)
    accumulator = unit.multiply(accumulator, x12)
    accumulator = unit.square(accumulator, 3)
    accumulator = unit.multiply(accumulator, x5)

    assert unit.count == CHAIN_PRODUCTS, unit.count
    return accumulator


def inverse_power(x):
    expected = pow(x, INVERSE_EXPONENT, PRIME)
    chained = inverse_power_chain(x)
    assert chained == expected, (x, chained, expected)
    return expected


def linear_layer(x):
    total = [add(x[w], x[w + 4], x[w + 8], x[w + 12]) for w in range(4)]
    result = []
    for block in range(4):
        column = [add(x[4 * block + w], total[w]) for w in range(4)]
        for row in M4:
            result.append(add(*(coefficient * value for coefficient, value in zip(row, column))))
    return result


def matrix():
    rows = []
    for row in range(STATE_WORDS):
        block_row, inner_row = divmod(row, 4)
        entries = []
        for column in range(STATE_WORDS):
            block_column, inner_column = divmod(column, 4)
            scale = 2 if block_row == block_column else 1
            entries.append(scale * M4[inner_row][inner_column])
        rows.append(entries)
    return rows


def nonlinear_layer(x, alpha, beta):
    y0 = inverse_power(x[0])
    y1 = fifth_power(x[1])
    y = [y0, y1]
    for i in range(2, STATE_WORDS):
        previous = x[i - 1] if i > 2 else 0
        linear = add((i - 1) * y0, y1, previous)
        alpha_i = multiply(i - 1, alpha)
        beta_i = multiply((i - 1) * (i - 1), beta)
        factor = add(multiply(linear, linear), multiply(alpha_i, linear), beta_i)
        y.append(multiply(x[i], factor))
    return y


def check_state(x):
    assert len(x) == STATE_WORDS
    assert all(0 <= value < PRIME for value in x), x


def permutation_trace(x, constants=None):
    constants = constants or constant_generator.default()
    check_state(x)
    state = linear_layer(x)
    trace = {"initial": state, "rounds": []}
    for round_index in range(ROUNDS):
        y = nonlinear_layer(state, constants.alpha, constants.beta)
        state = linear_layer(y)
        if round_index < ROUNDS - 1:
            state = [add(value, constant)
                     for value, constant in zip(state, constants.round_constants[round_index])]
        trace["rounds"].append({"y": y, "x": state})
    trace["output"] = state
    return trace


def permutation(x, constants=None):
    return permutation_trace(x, constants)["output"]


def half_sums(x):
    return [add(x[j], x[j + DIGEST_WORDS]) for j in range(DIGEST_WORDS)]


def compress(left, right, constants=None):
    assert len(left) == DIGEST_WORDS and len(right) == DIGEST_WORDS
    x = list(left) + list(right)
    output = permutation(x, constants)
    halves = half_sums(x)
    return [add(output[j], output[j + DIGEST_WORDS], halves[j]) for j in range(DIGEST_WORDS)]


def main():
    x = list(range(STATE_WORDS))
    print("P(0..15) =", " ".join(f"{value:08x}" for value in permutation(x)))
    print("compress(0..7, 8..15) =",
          " ".join(f"{value:08x}" for value in compress(x[:8], x[8:])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
