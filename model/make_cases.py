import argparse
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import constants as constant_generator
from model import griffin, tree

PRIME = griffin.PRIME
CASES = constant_generator.REPOSITORY / "tests" / "cases"
CASE_SEED = "Seosan-MTB known-answer cases"
TRACED_CASES = 2
POWER_EDGES = (0, 1, 2, 3, 5, PRIME - 2, PRIME - 1, 1 << 30, (1 << 30) - 1, 0x55555555, 0x2AAAAAAA, 0x7FFF0000)
NONCANONICAL_EDGES = (0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0xFFFFFFFE, 0x80000001, 0xFFFF0000)


class CaseSource:
    def __init__(self, label):
        self.stream = constant_generator.FieldStream(f"{CASE_SEED}: {label}")

    def element(self):
        return self.stream.element()

    def word(self):
        return self.stream.word()

    def elements(self, count):
        return [self.element() for _ in range(count)]


def pack(words, width=32):
    value = 0
    for position, word in enumerate(words):
        assert 0 <= word < 1 << width
        value |= word << (width * position)
    return value


def hex_line(value, bits):
    return f"{value:0{(bits + 3) // 4}x}\n"


# permutation
def permutation_inputs():
    source = CaseSource("permutation")
    inputs = [
        [0] * 16,
        [PRIME - 1] * 16,
        list(range(16)),
        [1] + [0] * 15,
        [0, 1] + [0] * 14,
        [0] * 15 + [1],
        [PRIME - 1] + [0] * 15,
        [0, PRIME - 1] + [0] * 14,
        [PRIME - 1 if word % 2 else 0 for word in range(16)],
    ]
    while len(inputs) < 16:
        inputs.append(source.elements(16))
    return inputs


def permutation_file(constants):
    return "".join(hex_line(pack(griffin.permutation(x, constants)) << 512 | pack(x), 1024)
                   for x in permutation_inputs())


def trace_file(constants):
    lines = []
    for x in permutation_inputs()[2:2 + TRACED_CASES]:
        trace = griffin.permutation_trace(x, constants)
        states = [x, trace["initial"]]
        for step in trace["rounds"]:
            states += [step["y"], step["x"]]
        lines += [hex_line(pack(state), 512) for state in states]
    return "".join(lines)


# compression
def compression_inputs():
    source = CaseSource("compression")
    inputs = [
        ([0] * 8, [0] * 8),
        ([PRIME - 1] * 8, [PRIME - 1] * 8),
        (list(range(8)), list(range(8, 16))),
        ([0] * 8, [PRIME - 1] * 8),
        ([PRIME - 1] * 8, [0] * 8),
    ]
    while len(inputs) < 16:
        inputs.append((source.elements(8), source.elements(8)))
    return inputs


def compression_file(constants):
    lines = []
    for left, right in compression_inputs():
        digest = griffin.compress(left, right, constants)
        lines.append(hex_line(pack(digest) << 512 | pack(right) << 256 | pack(left), 768))
    return "".join(lines)


# power
def power_inputs():
    source = CaseSource("power")
    values = list(POWER_EDGES)
    while len(values) < 32:
        values.append(source.element())
    return values


def power_file():
    lines = []
    for x in power_inputs():
        lines.append(hex_line(pack([x, griffin.inverse_power(x), griffin.fifth_power(x)]), 96))
    return "".join(lines)


# subtrees
def subtree_leaves():
    canonical = CaseSource("subtree canonical")
    first = [canonical.elements(8) for _ in range(tree.LEAVES)]
    first[0] = [0] * 8
    first[1] = [PRIME - 1] * 8
    first[2] = [0, PRIME - 1] * 4
    first[254] = [PRIME - 1] * 8
    first[255] = [0] * 8

    raw = CaseSource("subtree non-canonical")
    second = [[raw.word() for _ in range(8)] for _ in range(tree.LEAVES)]
    second[0] = list(NONCANONICAL_EDGES) + [0, PRIME - 1]
    second[1] = [0x7FFFFFFF] * 8
    second[255] = [0xFFFFFFFF] * 8

    third = [[0] * 8 for _ in range(tree.LEAVES)]
    return [first, second, third]


def beat_line(words, last):
    return hex_line(int(last) << 256 | pack(words), 257)


def node_line(node, flags=None):
    value = node.user << 256 | pack(node.digest)
    if flags is None:
        return hex_line(value, 272)
    return hex_line(flags << 272 | value, 276)


def subtree_files(constants):
    leaves_lines = []
    node_lines = []
    for number, leaves in enumerate(subtree_leaves()):
        leaves_lines += [beat_line(words, index == tree.LEAVES - 1) for index, words in enumerate(leaves)]
        node_lines += [node_line(node) for node in tree.subtree_nodes(leaves, number, constants)]
    return "".join(leaves_lines), "".join(node_lines)


# framing
def framing_beats():
    source = CaseSource("framing")

    def beats(count, last_at):
        return [(source.elements(8), index == last_at) for index in range(count)]

    stream = []
    stream += beats(10, 9)
    stream += beats(5, 4)
    stream += beats(256, -1)
    stream += beats(3, 2)
    complete = beats(256, 255)
    complete[7] = ([0x80000000] + complete[7][0][1:], False)
    stream += complete
    stream += beats(1, 0)
    stream += beats(256, 255)
    return stream


def framing_files(constants):
    beats = framing_beats()
    framing = tree.frame_beats(beats)
    node_lines = []
    for subtree in framing.subtrees:
        certain, possible = tree.expected_nodes(subtree, constants)
        node_lines += [node_line(node, 1) for node in certain]
        node_lines += [node_line(node, 2) for node in possible]
    return "".join(beat_line(words, last) for words, last in beats), "".join(node_lines), framing


def generate():
    constants = constant_generator.default()
    leaves, nodes = subtree_files(constants)
    beats, framing_nodes, _ = framing_files(constants)
    return {
        "constants.hex": constant_generator.memory_image_text(constants),
        "permutation.hex": permutation_file(constants),
        "permutation_trace.hex": trace_file(constants),
        "compression.hex": compression_file(constants),
        "power.hex": power_file(),
        "subtree_leaves.hex": leaves,
        "subtree_nodes.hex": nodes,
        "framing_beats.hex": beats,
        "framing_nodes.hex": framing_nodes,
    }


def compare(directory=CASES):
    differences = []
    for name, text in generate().items():
        path = directory / name
        if not path.exists():
            differences.append(f"{name} is missing")
        elif path.read_text() != text:
            differences.append(f"{name} differs from a fresh generation")
    return differences


def main(arguments=None):
    parser = argparse.ArgumentParser(description="write the known-answer cases")
    parser.add_argument("--check", action="store_true", help="compare the files on disk, write nothing")
    parser.add_argument("--directory", type=Path, default=CASES)
    options = parser.parse_args(arguments)

    if options.check:
        differences = compare(options.directory)
        for difference in differences:
            print(difference)
        return 1 if differences else 0

    options.directory.mkdir(parents=True, exist_ok=True)
    for name, text in generate().items():
        (options.directory / name).write_text(text)
        print(f"wrote {options.directory / name} ({text.count(chr(10))} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
