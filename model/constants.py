import argparse
import hashlib
import sys
from dataclasses import dataclass
from pathlib import Path

PRIME = (1 << 31) - 1
SEED = "Seosan-MTB Griffin p=2^31-1 t=16 d=5 rounds=10"
STATE_WORDS = 16
CONSTANT_ROUNDS = 9
MEMORY_WORDS = 256
ALPHA_ADDRESS = 144
BETA_ADDRESS = 145
REPOSITORY = Path(__file__).resolve().parent.parent
MEMORY_IMAGE = REPOSITORY / "tests" / "cases" / "constants.hex"


@dataclass(frozen=True)
class Constants:
    alpha: int
    beta: int
    round_constants: tuple
    rejected_words: int
    rejected_pairs: int


class FieldStream:
    def __init__(self, seed):
        self.xof = hashlib.shake_128(seed.encode("ascii"))
        self.buffer = b""
        self.position = 0
        self.rejected = 0

    def word(self):
        if self.position + 4 > len(self.buffer):
            self.buffer = self.xof.digest(max(4096, 2 * len(self.buffer)))
        value = int.from_bytes(self.buffer[self.position:self.position + 4], "little")
        self.position += 4
        return value

    def element(self):
        while True:
            value = self.word() & 0x7FFFFFFF
            if value < PRIME:
                return value
            self.rejected += 1


def is_non_residue(value):
    value %= PRIME
    return value != 0 and pow(value, (PRIME - 1) // 2, PRIME) == PRIME - 1


def discriminant(alpha, beta):
    return (alpha * alpha - 4 * beta) % PRIME


def check_alpha_beta(alpha, beta):
    if not 0 < alpha < PRIME or not 0 < beta < PRIME:
        raise ValueError(f"alpha {alpha} or beta {beta} is zero or not canonical")
    if not is_non_residue(discriminant(alpha, beta)):
        raise ValueError(f"alpha^2 - 4*beta = {discriminant(alpha, beta)} is a quadratic residue mod p")


def generate(seed=SEED):
    stream = FieldStream(seed)

    # alpha and beta, redrawn as a pair
    rejected_pairs = 0
    while True:
        alpha = stream.element()
        beta = stream.element()
        if alpha != 0 and beta != 0 and is_non_residue(discriminant(alpha, beta)):
            break
        rejected_pairs += 1
    check_alpha_beta(alpha, beta)

    # round constants c_0 .. c_8
    round_constants = tuple(
        tuple(stream.element() for _ in range(STATE_WORDS)) for _ in range(CONSTANT_ROUNDS)
    )
    return Constants(alpha, beta, round_constants, stream.rejected, rejected_pairs)


_default = None


def default():
    global _default
    if _default is None:
        _default = generate()
    return _default


def memory_image(constants):
    image = [0] * MEMORY_WORDS
    for round_index, words in enumerate(constants.round_constants):
        for word_index, value in enumerate(words):
            image[STATE_WORDS * round_index + word_index] = value
    image[ALPHA_ADDRESS] = constants.alpha
    image[BETA_ADDRESS] = constants.beta
    return image


def memory_image_text(constants):
    return "".join(f"{value:08x}\n" for value in memory_image(constants))


def describe(constants):
    lines = [
        f"seed        {constants_seed_text()}",
        f"p           {PRIME} (0x{PRIME:08x})",
        f"alpha       {constants.alpha} (0x{constants.alpha:08x})",
        f"beta        {constants.beta} (0x{constants.beta:08x})",
        f"alpha^2-4b  {discriminant(constants.alpha, constants.beta)} (non-residue)",
        f"rejected    {constants.rejected_pairs} alpha/beta pairs, {constants.rejected_words} words >= p",
    ]
    for round_index, words in enumerate(constants.round_constants):
        lines.append(f"c_{round_index}")
        for row in range(0, STATE_WORDS, 4):
            text = " ".join(f"{value:08x}" for value in words[row:row + 4])
            lines.append(f"  {row:2d}..{row + 3:2d}  {text}")
    return "\n".join(lines)


def constants_seed_text():
    return f'"{SEED}" (SHAKE-128, 32-bit little-endian words, bit 31 cleared, words >= p rejected)'


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Griffin constants for Seosan-MTB")
    parser.add_argument("--write", nargs="?", const=str(MEMORY_IMAGE), metavar="HEX",
                        help="write the 256-word constants memory image")
    options = parser.parse_args(arguments)

    constants = default()
    print(describe(constants))
    if options.write:
        Path(options.write).write_text(memory_image_text(constants))
        print(f"wrote {options.write}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
