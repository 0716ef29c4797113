import sys
import tempfile
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import constants as constant_generator
from model import griffin, make_cases, slot_model, tree

PRIME = griffin.PRIME
BUILD = constant_generator.REPOSITORY / "build" / "model"
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def sample(label, count):
    source = make_cases.CaseSource(f"self-test: {label}")
    return [0, 1, 2, PRIME - 2, PRIME - 1] + [source.element() for _ in range(count)]


def expect_failure(function, *arguments):
    try:
        function(*arguments)
    except (AssertionError, ValueError):
        return
    raise AssertionError(f"{function.__name__}{arguments} did not fail")


# arithmetic
@test
def chain_matches_pow():
    for x in sample("chain", 300):
        assert griffin.inverse_power_chain(x) == pow(x, griffin.INVERSE_EXPONENT, PRIME), x


@test
def inverse_power_inverts_fifth_power():
    for x in sample("inverse", 100):
        assert griffin.fifth_power(griffin.inverse_power(x)) == x, x
        assert griffin.fifth_power(x) == pow(x, 5, PRIME), x


@test
def linear_layer_matches_matrix_multiply():
    rows = griffin.matrix()
    source = make_cases.CaseSource("self-test: matrix")
    vectors = [[PRIME - 1] * 16, [1] + [0] * 15] + [source.elements(16) for _ in range(50)]
    for x in vectors:
        plain = [sum(entry * value for entry, value in zip(row, x)) % PRIME for row in rows]
        assert griffin.linear_layer(x) == plain, x


@test
def matrix_is_block_circulant():
    rows = griffin.matrix()
    for row in range(16):
        for column in range(16):
            scale = 2 if row // 4 == column // 4 else 1
            assert rows[row][column] == scale * griffin.M4[row % 4][column % 4]


@test
def compression_matches_definition():
    source = make_cases.CaseSource("self-test: compression")
    for _ in range(8):
        x = source.elements(16)
        output = griffin.permutation(x)
        expected = [(output[j] + x[j] + output[j + 8] + x[j + 8]) % PRIME for j in range(8)]
        assert griffin.compress(x[:8], x[8:]) == expected


# constants
@test
def non_residue_check_rejects_residues():
    for value in sample("residue", 50):
        if value:
            assert not constant_generator.is_non_residue(value * value), value
    assert constant_generator.is_non_residue(PRIME - 1)
    assert not constant_generator.is_non_residue(0)
    expect_failure(constant_generator.check_alpha_beta, 3, 2)
    expect_failure(constant_generator.check_alpha_beta, 0, 5)
    expect_failure(constant_generator.check_alpha_beta, 5, 0)


@test
def generated_constants_are_valid():
    constants = constant_generator.generate()
    assert constants == constant_generator.default()
    constant_generator.check_alpha_beta(constants.alpha, constants.beta)
    assert len(constants.round_constants) == 9
    assert all(len(words) == 16 and all(0 <= word < PRIME for word in words)
               for words in constants.round_constants)
    image = constant_generator.memory_image(constants)
    assert image[16 * 3 + 5] == constants.round_constants[3][5]
    assert image[144] == constants.alpha and image[145] == constants.beta
    assert image[146:] == [0] * 110


@test
def constants_depend_on_seed():
    assert constant_generator.generate("another seed").alpha != constant_generator.default().alpha


# tree
@test
def leaf_reduction():
    cases = {0: (0, False), PRIME - 1: (PRIME - 1, False), 0x7FFFFFFF: (0, True),
             0x80000000: (1, True), 0xFFFFFFFF: (1, True), 0xFFFFFFFE: (0, True)}
    for word, expected in cases.items():
        assert tree.reduce_leaf_word(word) == expected, hex(word)


@test
def subtree_node_counts():
    leaves = [[leaf] * 8 for leaf in range(tree.LEAVES)]
    nodes = tree.subtree_nodes(leaves, 5)
    assert len(nodes) == 255
    for level in range(1, 9):
        indices = [node.index for node in nodes if node.level == level]
        assert indices == list(range(256 >> level)), level
    assert [node.last for node in nodes].count(True) == 1 and nodes[-1].level == 8
    assert nodes[-1].user == 0x5800 and nodes[0].user == 0x5100
    table = {(node.level, node.index): node.digest for node in nodes}
    assert table[(2, 3)] == tuple(griffin.compress(table[(1, 6)], table[(1, 7)]))
    assert table[(1, 4)] == tuple(griffin.compress(leaves[8], leaves[9]))


@test
def framing_rules():
    def beats(count, last_at):
        return [([index] * 8, index == last_at) for index in range(count)]

    stream = beats(10, 9) + beats(5, 4) + beats(256, -1) + beats(3, 2) + beats(256, 255) + beats(4, -1)
    framing = tree.frame_beats(stream)
    statuses = [subtree.status for subtree in framing.subtrees]
    assert statuses == ["early", "early", "missing", "complete", "open"], statuses
    assert [len(subtree.leaves) for subtree in framing.subtrees] == [10, 5, 256, 256, 4]
    assert framing.dropped_beats == 3 and framing.error_flags == 0b011
    counts = [tuple(map(len, tree.expected_nodes(subtree))) for subtree in framing.subtrees]
    assert counts == [(5, 3), (2, 1), (128, 120), (255, 0), (0, 0)], counts


# cases on disk
@test
def cases_on_disk_match_generation():
    differences = make_cases.compare()
    assert not differences, differences


@test
def case_comparison_sees_a_changed_file():
    BUILD.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=BUILD) as directory:
        for name, text in make_cases.generate().items():
            Path(directory, name).write_text(text)
        assert not make_cases.compare(Path(directory))
        path = Path(directory, "compression.hex")
        lines = path.read_text().splitlines(keepends=True)
        lines[3] = lines[3][:-2] + ("0" if lines[3][-2] != "0" else "1") + "\n"
        path.write_text("".join(lines))
        assert make_cases.compare(Path(directory)) == ["compression.hex differs from a fresh generation"]


@test
def case_files_hold_model_values():
    constants = constant_generator.default()
    line = (make_cases.CASES / "permutation.hex").read_text().splitlines()[2]
    value = int(line, 16)
    words = [(value >> (32 * w)) & 0xFFFFFFFF for w in range(32)]
    assert words[:16] == list(range(16))
    assert words[16:] == griffin.permutation(list(range(16)), constants)
    root = int((make_cases.CASES / "subtree_nodes.hex").read_text().splitlines()[254], 16)
    assert root >> 256 == 0x0800


# scheduler
@test
def slot_model_full_lane():
    report = slot_model.analyse(slot_model.SlotModel(slot_model.Settings()).run())
    assert not slot_model.judge(report)
    assert report.idle_in_window == 0
    assert report.mean_interval == 35_700 and report.compression_cycles == 140


@test
def slot_model_fails_with_one_subtree_context():
    settings = slot_model.Settings(name="one context", contexts=1)
    report = slot_model.analyse(slot_model.SlotModel(settings).run())
    assert report.idle_in_window > 0
    assert slot_model.judge(report)


@test
def slot_model_fails_with_newer_subtree_first():
    settings = slot_model.Settings(name="newer first", priority="newer-first")
    report = slot_model.analyse(slot_model.SlotModel(settings).run())
    assert report.idle_in_window > 0 and report.mean_interval > 35_700
    assert slot_model.judge(report)


@test
def slot_model_aborts_match_tree_framing():
    settings = slot_model.Settings(name="framing", subtrees=5, extra_subtrees=0,
                                   beats=slot_model.framing_beats())
    model = slot_model.SlotModel(settings).run()
    assert not slot_model.analyse(model).errors
    beats = [([0] * 8, last) for last in slot_model.framing_beats()]
    framing = tree.frame_beats(beats)
    assert len(framing.subtrees) == len(model.subtrees)
    for expected, simulated in zip(framing.subtrees, model.subtrees):
        certain, possible = tree.expected_nodes(expected)
        certain = {(node.level, node.index) for node in certain}
        possible = {(node.level, node.index) for node in possible}
        sent = set(simulated.admitted)
        assert certain <= sent <= certain | possible, expected.number


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
