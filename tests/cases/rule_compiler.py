"""Rule set to Aho-Corasick DFA tables (256 states, 32 byte classes)."""

import re
from collections import deque
from itertools import product

MAX_STATES = 256
MAX_CLASSES = 32
SPACE_SET = frozenset(b" \t+")


def parse_pattern(text):
    """One pattern line to a list of byte sets."""
    positions = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "[":
            end = index + 1
            members = set()
            while text[end] != "]":
                byte, end = _parse_char(text, end)
                members |= _fold(byte)
            positions.append(frozenset(members))
            index = end + 1
        elif char == " ":
            positions.append(SPACE_SET)
            index += 1
        else:
            byte, index = _parse_char(text, index)
            positions.append(frozenset(_fold(byte)))
    return positions


def _parse_char(text, index):
    if text[index] != "\\":
        return ord(text[index]), index + 1
    escaped = text[index + 1]
    if escaped == "t":
        return 9, index + 2
    if escaped == "x":
        return int(text[index + 2:index + 4], 16), index + 4
    return ord(escaped), index + 2


def _fold(byte):
    if 0x41 <= byte <= 0x5A or 0x61 <= byte <= 0x7A:
        return {byte | 0x20, byte & ~0x20}
    return {byte}


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.strip() and not line.startswith("#"):
                patterns.append(line)
    return patterns


class CompiledRules:
    def __init__(self, trans, classmap, accept_base, state_count, pattern_ends):
        self.trans = trans
        self.classmap = classmap
        self.accept_base = accept_base
        self.state_count = state_count
        self.class_count = max(classmap) + 1
        self.pattern_ends = pattern_ends


def compile_rules(patterns):
    sets_of = [parse_pattern(text) for text in patterns]

    # Atoms: bytes that every pattern position treats alike
    distinct_sets = sorted({s for sets in sets_of for s in sets}, key=sorted)
    signature = {}
    for byte in range(256):
        key = tuple(byte in s for s in distinct_sets)
        signature.setdefault(key, []).append(byte)
    atoms = sorted(signature.values(), key=lambda members: members[0])
    atom_of = [0] * 256
    for number, members in enumerate(atoms):
        for byte in members:
            atom_of[byte] = number

    # Trie over atom strings
    children = [{}]
    output = [set()]
    depth = [0]
    for number, sets in enumerate(sets_of):
        choices = [sorted({atom_of[byte] for byte in s}) for s in sets]
        for word in product(*choices):
            node = 0
            for atom in word:
                if atom not in children[node]:
                    children.append({})
                    output.append(set())
                    depth.append(depth[node] + 1)
                    children[node][atom] = len(children) - 1
                node = children[node][atom]
            output[node].add(number)

    # Failure links and full transitions, breadth first
    atom_count = len(atoms)
    delta = [[0] * atom_count for _ in children]
    failure = [0] * len(children)
    order = [0]
    queue = deque()
    for atom in range(atom_count):
        child = children[0].get(atom)
        if child is not None:
            delta[0][atom] = child
            queue.append(child)
    while queue:
        node = queue.popleft()
        order.append(node)
        output[node] |= output[failure[node]]
        for atom in range(atom_count):
            child = children[node].get(atom)
            if child is None:
                delta[node][atom] = delta[failure[node]][atom]
            else:
                failure[child] = delta[failure[node]][atom]
                delta[node][atom] = child
                queue.append(child)

    if len(children) > MAX_STATES:
        raise ValueError("rule set needs %d states, over %d" % (len(children), MAX_STATES))

    # Classes: atoms with equal columns merge, class 0 holds byte 0x00
    column_class = {}
    class_of_atom = []
    for atom in range(atom_count):
        column = tuple(delta[node][atom] for node in range(len(children)))
        class_of_atom.append(column_class.setdefault(column, len(column_class)))
    if len(column_class) > MAX_CLASSES:
        raise ValueError("rule set needs %d byte classes, over %d" % (len(column_class), MAX_CLASSES))

    # Accepting states numbered last
    non_accepting = [node for node in order if not output[node]]
    accepting = [node for node in order if output[node]]
    number_of = {node: index for index, node in enumerate(non_accepting + accepting)}
    trans = [[0] * MAX_CLASSES for _ in range(MAX_STATES)]
    for node in order:
        for atom in range(atom_count):
            trans[number_of[node]][class_of_atom[atom]] = number_of[delta[node][atom]]
    classmap = [class_of_atom[atom_of[byte]] for byte in range(256)]
    pattern_ends = {number_of[node]: sorted(output[node]) for node in accepting}
    return CompiledRules(trans, classmap, len(non_accepting), len(children), pattern_ends)


def naive_match_offsets(patterns, data):
    """Offsets of bytes that end an occurrence of any pattern, by regular expressions."""
    offsets = set()
    for text in patterns:
        body = b"".join(b"[" + b"".join(re.escape(bytes([byte])) for byte in sorted(s)) + b"]"
                        for s in parse_pattern(text))
        for found in re.finditer(b"(?=(" + body + b"))", data):
            offsets.add(found.start() + len(found.group(1)) - 1)
    return offsets
