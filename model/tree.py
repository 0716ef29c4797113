import sys
from dataclasses import dataclass, field
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import griffin

PRIME = griffin.PRIME
LEAVES = 256
LEVELS = 8
NODES = LEAVES - 1
TAG_MODULUS = 16


@dataclass(frozen=True)
class Node:
    tag: int
    level: int
    index: int
    digest: tuple

    @property
    def user(self):
        return tuser(self.tag, self.level, self.index)

    @property
    def last(self):
        return self.level == LEVELS


def tuser(tag, level, index):
    assert 0 <= tag < TAG_MODULUS and 1 <= level <= LEVELS and 0 <= index < LEAVES >> level
    return (tag << 12) | (level << 8) | index


def nodes_at_level(level):
    return LEAVES >> level


def is_noncanonical(word):
    return word >= PRIME


def reduce_leaf_word(word):
    assert 0 <= word < 1 << 32
    return word % PRIME, is_noncanonical(word)


def reduce_leaf(words):
    assert len(words) == griffin.DIGEST_WORDS
    reduced = [reduce_leaf_word(word) for word in words]
    return tuple(value for value, _ in reduced), any(flag for _, flag in reduced)


def level_nodes(children, tag, level, constants):
    return [
        Node(tag, level, index, tuple(griffin.compress(children[2 * index], children[2 * index + 1], constants)))
        for index in range(len(children) // 2)
    ]


def subtree_nodes(leaves, tag, constants=None):
    assert len(leaves) == LEAVES
    return subtree_nodes_from_reduced([reduce_leaf(words)[0] for words in leaves], tag, constants)


def subtree_root(leaves, tag=0, constants=None):
    return subtree_nodes(leaves, tag, constants)[-1]


@dataclass
class Subtree:
    number: int
    leaves: list = field(default_factory=list)
    status: str = "open"
    noncanonical: bool = False

    @property
    def tag(self):
        return self.number % TAG_MODULUS

    @property
    def aborted(self):
        return self.status in ("early", "missing")


@dataclass
class Framing:
    subtrees: list
    dropped_beats: int
    tlast_early: bool
    tlast_missing: bool
    noncanonical: bool

    @property
    def error_flags(self):
        return int(self.tlast_early) | int(self.tlast_missing) << 1 | int(self.noncanonical) << 2


def frame_beats(beats):
    subtrees = []
    current = None
    dropping = False
    dropped = 0
    flags = {"early": False, "missing": False, "noncanonical": False}

    for words, last in beats:
        leaf, noncanonical = reduce_leaf(words)
        flags["noncanonical"] |= noncanonical

        # drop after a missing tlast, up to and including the next tlast
        if dropping:
            dropped += 1
            dropping = not last
            continue

        if current is None:
            current = Subtree(len(subtrees))
            subtrees.append(current)
        current.leaves.append(leaf)
        current.noncanonical |= noncanonical
        count = len(current.leaves) - 1

        if last:
            current.status = "complete" if count == LEAVES - 1 else "early"
            flags["early"] |= current.status == "early"
            current = None
        elif count == LEAVES - 1:
            current.status = "missing"
            flags["missing"] = True
            dropping = True
            current = None

    return Framing(subtrees, dropped, flags["early"], flags["missing"], flags["noncanonical"])


def pairs_admitted(subtree):
    return len(subtree.leaves) // 2


def pairs_before_abort(subtree):
    # the pair that the offending beat completes is admitted at the abort, so its parents never are
    complete = pairs_admitted(subtree)
    if subtree.status in ("early", "missing") and len(subtree.leaves) % 2 == 0:
        return complete - 1
    return complete


def expected_nodes(subtree, constants=None):
    # an aborted subtree sends the level-1 node of every complete leaf pair, and a higher node
    # only if the scheduler admitted it before the abort, so those are returned as possible
    leaves = subtree.leaves
    tag = subtree.tag
    if subtree.status == "complete":
        return subtree_nodes_from_reduced(leaves, tag, constants), []
    if subtree.status == "open":
        return [], []

    certain = level_nodes(leaves[:2 * pairs_admitted(subtree)], tag, 1, constants)
    possible = []
    children = [node.digest for node in certain[:pairs_before_abort(subtree)]]
    for level in range(2, LEVELS):
        level_list = level_nodes(children, tag, level, constants)
        possible.extend(level_list)
        children = [node.digest for node in level_list]
    return certain, possible


def subtree_nodes_from_reduced(leaves, tag, constants=None):
    assert len(leaves) == LEAVES
    nodes = []
    children = list(leaves)
    for level in range(1, LEVELS + 1):
        level_list = level_nodes(children, tag, level, constants)
        nodes.extend(level_list)
        children = [node.digest for node in level_list]
    assert len(nodes) == NODES
    return nodes
