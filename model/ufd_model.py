#!/usr/bin/env python3
import argparse
import sys

CHECKS = 144
QUBITS = 289
SIDE = 17
ROWS = 16
WINDOW = 34
COMMIT = 17
VERTICES = WINDOW * CHECKS
SPACE_EDGES = WINDOW * QUBITS
EDGES = SPACE_EDGES + WINDOW * CHECKS
GROWTH_LIMIT = 64
FRONTIER_ENTRIES = 1024
LANE_RECORDS = 2048
VERTEX_BANKS = 8
EDGE_BANKS = 4
BOUNDARY = -1

NW, NE, SW, SE, PAST, FUTURE = range(6)


# code layout

def check_position(check):
    row = check // 9 + 1
    return row, 2 * (check % 9) + row % 2


def check_at(row, column):
    if not 1 <= row <= ROWS or (row + column) % 2 or not 0 <= column <= SIDE:
        raise ValueError(f"no check at ({row}, {column})")
    return 9 * (row - 1) + (column - row % 2) // 2


def qubit_at(row, column):
    return SIDE * row + column


def space_edges(check):
    row, column = check_position(check)
    steps = (
        (NW, row - 1, column - 1, row - 1, column - 1),
        (NE, row - 1, column, row - 1, column + 1),
        (SW, row, column - 1, row + 1, column - 1),
        (SE, row, column, row + 1, column + 1),
    )
    result = []
    for direction, qubit_row, qubit_column, far_row, far_column in steps:
        if not 0 <= qubit_column < SIDE:
            continue
        qubit = qubit_at(qubit_row, qubit_column)
        if 1 <= far_row <= ROWS:
            result.append((direction, qubit, check_at(far_row, far_column)))
        else:
            result.append((direction, qubit, BOUNDARY))
    return result


SPACE_TABLE = [space_edges(check) for check in range(CHECKS)]


def qubit_checks():
    table = [[] for _ in range(QUBITS)]
    for check in range(CHECKS):
        for direction, qubit, far in SPACE_TABLE[check]:
            table[qubit].append(check)
    return table


QUBIT_CHECKS = qubit_checks()


def syndrome_of(flips):
    result = 0
    for qubit in range(QUBITS):
        if flips >> qubit & 1:
            for check in QUBIT_CHECKS[qubit]:
                result ^= 1 << check
    return result


def logical_parity(flips):
    # a data row crosses every north-south chain an odd number of times and
    # every stabilizer of the other type an even number of times
    return bin(flips & ((1 << SIDE) - 1)).count("1") % 2


# window graph by age

def space_edge(age, qubit):
    return age * QUBITS + qubit


def time_edge(age, check):
    return SPACE_EDGES + age * CHECKS + check


def build_adjacency():
    adjacency = []
    for age in range(WINDOW):
        for check in range(CHECKS):
            links = []
            for direction, qubit, far in SPACE_TABLE[check]:
                neighbour = BOUNDARY if far == BOUNDARY else age * CHECKS + far
                links.append((direction, space_edge(age, qubit), neighbour))
            if age > 0:
                links.append((PAST, time_edge(age - 1, check), (age - 1) * CHECKS + check))
            if age < WINDOW - 1:
                links.append((FUTURE, time_edge(age, check), (age + 1) * CHECKS + check))
            adjacency.append(tuple(links))
    return adjacency


ADJACENCY = build_adjacency()


# operation counts

class Pass:
    __slots__ = ("kind", "sweep", "entries", "appends", "kept", "settled", "accesses", "chain",
                 "vertex_reads", "vertex_writes", "edge_reads", "edge_writes")

    # the frontier is a bitmap and never overflows, so no pass sweeps; the field stays
    # for the summary of model/phase_estimate.py, as do the overflow counts of a slide
    def __init__(self, kind):
        self.kind = kind
        self.sweep = False
        self.entries = 0
        self.appends = 0
        self.kept = 0
        self.settled = 0
        self.accesses = 0
        self.chain = 0
        self.vertex_reads = [0] * VERTEX_BANKS
        self.vertex_writes = [0] * VERTEX_BANKS
        self.edge_reads = 0
        self.edge_writes = 0

    def read(self, vertex):
        self.vertex_reads[vertex % VERTEX_BANKS] += 1
        self.accesses += 1

    def write(self, vertex):
        self.vertex_writes[vertex % VERTEX_BANKS] += 1
        self.accesses += 1


class Forest:
    def __init__(self, defects):
        self.parent = list(range(VERTICES))
        self.rank = [0] * VERTICES
        self.parity = bytearray(defects)
        self.contact = bytearray(VERTICES)

    def find(self, vertex, counts):
        parent = self.parent
        counts.read(vertex)
        hops = 1
        path = []
        while parent[vertex] != vertex:
            path.append(vertex)
            vertex = parent[vertex]
            counts.read(vertex)
            hops += 1
        for node in path[:-1][:4]:
            parent[node] = vertex
            counts.write(node)
        return vertex, hops

    def union(self, first, second, counts):
        if (self.rank[first], first) > (self.rank[second], second):
            first, second = second, first
        self.parent[first] = second
        self.parity[second] ^= self.parity[first]
        self.contact[second] |= self.contact[first]
        if self.rank[first] == self.rank[second]:
            self.rank[second] += 1
        counts.write(first)
        counts.write(second)
        return second


# growth

class Growth:
    def __init__(self):
        self.state = bytearray(EDGES)
        self.rounds = 0
        self.limit = False
        self.unions = 0
        self.pushes = 0
        self.queued = []
        self.open = []
        self.passes = []
        self.members = {}


def grow(defects):
    result = Growth()
    state = result.state
    forest = Forest(defects)
    find = forest.find
    parity = forest.parity
    contact = forest.contact

    in_cluster = bytearray(defects)
    open_edges = [len(links) for links in ADJACENCY]
    bitmap = bytearray(defects)

    # load
    ping = [vertex for vertex in range(VERTICES) if defects[vertex]]

    # the frontier is a bitmap of queued vertices, handed out in index order
    while True:
        entries = sorted(ping)
        result.queued.append(len(entries))
        result.open.append(sum(1 for vertex in range(VERTICES) if in_cluster[vertex] and open_edges[vertex]))

        # check pass
        check = Pass("check")
        check.entries = len(entries)
        # an entry whose cluster has boundary contact is dropped, since that cluster never grows again
        keep = bytearray(len(entries))
        for index, vertex in enumerate(entries):
            bitmap[vertex] = 0
            root, hops = find(vertex, check)
            check.chain = max(check.chain, hops)
            if contact[root]:
                check.settled += 1
                keep[index] = 2
            elif parity[root]:
                keep[index] = 1
        check.kept = sum(1 for value in keep if value == 1)
        check.appends = len(entries) - check.settled
        result.passes.append(check)
        if not check.kept:
            break
        result.rounds += 1

        # grow pass
        grow_pass = Pass("grow")
        grow_pass.entries = check.appends
        ping = []

        def push(vertex):
            if not bitmap[vertex]:
                bitmap[vertex] = 1
                ping.append(vertex)

        for index, vertex in enumerate(entries):
            if keep[index] == 2:
                continue
            if not keep[index]:
                push(vertex)
                continue
            grown_from_zero = False
            for direction, edge, neighbour in ADJACENCY[vertex]:
                grow_pass.edge_writes += 1
                grow_pass.accesses += 1
                level = state[edge]
                if level == 2:
                    continue
                state[edge] = level + 1
                if level == 0:
                    grown_from_zero = True
                    continue
                open_edges[vertex] -= 1
                if neighbour == BOUNDARY:
                    root, hops = find(vertex, grow_pass)
                    contact[root] = 1
                    grow_pass.write(root)
                    grow_pass.chain = max(grow_pass.chain, hops + 2)
                    continue
                open_edges[neighbour] -= 1
                if not in_cluster[neighbour]:
                    in_cluster[neighbour] = 1
                    result.pushes += 1
                push(neighbour)
                root, hops = find(vertex, grow_pass)
                far_root, far_hops = find(neighbour, grow_pass)
                if root != far_root:
                    forest.union(root, far_root, grow_pass)
                    result.unions += 1
                    grow_pass.chain = max(grow_pass.chain, max(hops, far_hops) + 3)
                else:
                    grow_pass.chain = max(grow_pass.chain, max(hops, far_hops) + 1)
            if grown_from_zero:
                push(vertex)

        grow_pass.kept = check.kept
        grow_pass.appends = sum(bitmap)
        result.passes.append(grow_pass)
        if result.rounds == GROWTH_LIMIT:
            result.limit = True
            break

    members = {}
    scratch = Pass("final")
    for vertex in range(VERTICES):
        if in_cluster[vertex]:
            root, _ = find(vertex, scratch)
            members.setdefault(root, []).append(vertex)
    result.members = members
    return result


# peeling

class Tree:
    __slots__ = ("candidate", "records", "edge_reads", "visits", "toggles", "depth", "path",
                 "vertex_reads", "vertex_writes")


def peel(defects, state, profile=False):
    defect = bytearray(defects)
    visited = bytearray(VERTICES)
    tree_edge = [0] * VERTICES
    tree_parent = [0] * VERTICES
    level = [0] * VERTICES
    flips = bytearray(EDGES)
    trees = []
    peel_errors = 0

    candidates = [vertex for vertex in range(VERTICES) if defects[vertex]]
    for position, root in enumerate(candidates):
        if visited[root]:
            continue
        visited[root] = 1
        level[root] = 0
        order = [root]
        boundary_vertex = BOUNDARY
        boundary_edge = 0

        # breadth-first search
        index = 0
        while index < len(order):
            vertex = order[index]
            index += 1
            for direction, edge, neighbour in ADJACENCY[vertex]:
                if state[edge] != 2:
                    continue
                if neighbour == BOUNDARY:
                    if boundary_vertex == BOUNDARY:
                        boundary_vertex = vertex
                        boundary_edge = edge
                    continue
                if not visited[neighbour]:
                    visited[neighbour] = 1
                    tree_parent[neighbour] = vertex
                    tree_edge[neighbour] = edge
                    level[neighbour] = level[vertex] + 1
                    order.append(neighbour)

        # reverse peel
        toggles = []
        for vertex in reversed(order[1:]):
            if defect[vertex]:
                defect[vertex] = 0
                flips[tree_edge[vertex]] ^= 1
                defect[tree_parent[vertex]] ^= 1
                toggles.append(tree_parent[vertex])

        # root residue to the boundary
        path = []
        if defect[root]:
            defect[root] = 0
            if boundary_vertex == BOUNDARY:
                peel_errors += 1
            else:
                flips[boundary_edge] ^= 1
                vertex = boundary_vertex
                while vertex != root:
                    path.append(vertex)
                    flips[tree_edge[vertex]] ^= 1
                    vertex = tree_parent[vertex]

        if profile:
            trees.append(peel_counts(position, order, state, level, toggles, path))

    return flips, trees, peel_errors


def peel_counts(position, order, state, level, toggles, path):
    tree = Tree()
    tree.candidate = position
    tree.records = len(order)
    tree.edge_reads = 0
    tree.visits = 1
    tree.toggles = len(toggles)
    tree.depth = max(level[vertex] for vertex in order)
    tree.path = len(path)
    tree.vertex_reads = [0] * VERTEX_BANKS
    tree.vertex_writes = [0] * VERTEX_BANKS
    tree.vertex_writes[order[0] % VERTEX_BANKS] += 1
    for vertex in order:
        tree.vertex_reads[vertex % VERTEX_BANKS] += 1
        for direction, edge, neighbour in ADJACENCY[vertex]:
            tree.edge_reads += 1
            if state[edge] == 2 and neighbour != BOUNDARY:
                tree.visits += 1
                tree.vertex_writes[neighbour % VERTEX_BANKS] += 1
    for vertex in toggles:
        tree.vertex_writes[vertex % VERTEX_BANKS] += 1
    for vertex in path:
        tree.vertex_reads[vertex % VERTEX_BANKS] += 1
    return tree


# window decode and commit

class Slide:
    pass


def decode_window(events, commit_rounds, profile=False):
    defects = bytearray(VERTICES)
    for age, word in enumerate(events):
        base = age * CHECKS
        while word:
            low = word & -word
            defects[base + low.bit_length() - 1] = 1
            word ^= low

    growth = grow(defects)
    flips, trees, peel_errors = peel(defects, growth.state, profile)

    mask = 0
    for age in range(commit_rounds):
        base = age * QUBITS
        for qubit in range(QUBITS):
            if flips[base + qubit]:
                mask ^= 1 << qubit
    carry = 0
    if commit_rounds == COMMIT:
        base = time_edge(COMMIT - 1, 0)
        for check in range(CHECKS):
            if flips[base + check]:
                carry ^= 1 << check

    slide = Slide()
    slide.mask = mask
    slide.carry = carry
    slide.commit_rounds = commit_rounds
    slide.defects = sum(defects)
    slide.growth_rounds = growth.rounds
    slide.growth_limit = growth.limit
    slide.full_edges = sum(1 for level in growth.state if level == 2)
    slide.unions = growth.unions
    slide.pushes = growth.pushes
    slide.cluster_vertices = sum(len(group) for group in growth.members.values())
    slide.largest_cluster = max((len(group) for group in growth.members.values()), default=0)
    slide.queued_max = max(growth.queued)
    slide.open_max = max(growth.open)
    slide.overflows = 0
    slide.overflow = False
    slide.peel_errors = peel_errors
    if profile:
        slide.passes = growth.passes
        slide.trees = trees
    return slide


class Decoder:
    def __init__(self, profile=False):
        self.profile = profile
        self.previous = 0
        self.last_round = None
        self.held = []
        self.seq_errors = 0
        self.rounds = 0
        self.slides = []

    def push(self, round_index, data):
        if self.last_round is not None and round_index != (self.last_round + 1) % 256:
            self.seq_errors += 1
        self.last_round = round_index
        self.held.append([round_index, data ^ self.previous])
        self.previous = data
        self.rounds += 1
        if len(self.held) == WINDOW:
            self.slide(COMMIT)

    def flush(self):
        if self.held:
            while len(self.held) < WINDOW:
                self.held.append([None, 0])
            self.slide(WINDOW)
        self.previous = 0
        self.last_round = None

    def slide(self, commit_rounds):
        events = [entry[1] for entry in self.held]
        result = decode_window(events, commit_rounds, self.profile)
        tags = [entry[0] for entry in self.held[:commit_rounds] if entry[0] is not None]
        result.round_tag = tags[-1]
        self.slides.append(result)
        self.held = self.held[commit_rounds:]
        if self.held:
            self.held[0][1] ^= result.carry


# vector files

def format_round(round_index, data):
    return f"{round_index:02x} {data:036x}"


def format_correction(round_tag, mask):
    return f"{round_tag:02x} {mask:073x}"


def read_stream(path):
    stream = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text == "flush":
                stream.append(("flush",))
                continue
            fields = text.split()
            if len(fields) != 2 or len(fields[0]) != 2 or len(fields[1]) != 36:
                raise ValueError(f"{path}:{number}: not a round line: {text}")
            try:
                stream.append(("round", int(fields[0], 16), int(fields[1], 16)))
            except ValueError:
                raise ValueError(f"{path}:{number}: not hexadecimal: {text}") from None
    return stream


def run_stream(stream, profile=False):
    decoder = Decoder(profile)
    for item in stream:
        if item[0] == "flush":
            decoder.flush()
        else:
            decoder.push(item[1], item[2])
    return decoder


STAT_FIELDS = (
    ("round", "round_tag"),
    ("commit", "commit_rounds"),
    ("defects", "defects"),
    ("growth", "growth_rounds"),
    ("full_edges", "full_edges"),
    ("unions", "unions"),
    ("vertices", "cluster_vertices"),
    ("pushes", "pushes"),
    ("largest", "largest_cluster"),
    ("queued", "queued_max"),
    ("limit", "growth_limit"),
    ("peel_errors", "peel_errors"),
)


def print_stats(decoder, out):
    out.write(" ".join(f"{name:>11}" for name, _ in STAT_FIELDS) + "\n")
    for slide in decoder.slides:
        values = []
        for name, attribute in STAT_FIELDS:
            value = getattr(slide, attribute)
            if name == "round":
                values.append(f"{value:>11x}")
            else:
                values.append(f"{int(value):>11d}")
        out.write(" ".join(values) + "\n")
    out.write(f"rounds {decoder.rounds}, slides {len(decoder.slides)}, "
              f"seq_errors {decoder.seq_errors}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="RINCA-UFD reference decoder")
    commands = parser.add_subparsers(dest="command", required=True)
    decode = commands.add_parser("decode", help="print the slides of a .syn file in .cor format")
    decode.add_argument("stream")
    stats = commands.add_parser("stats", help="print the per-slide statistics of a .syn file")
    stats.add_argument("stream")
    arguments = parser.parse_args(argv)

    try:
        decoder = run_stream(read_stream(arguments.stream))
    except (OSError, ValueError) as error:
        sys.stderr.write(f"ufd_model: {error}\n")
        return 1

    if arguments.command == "decode":
        for slide in decoder.slides:
            sys.stdout.write(format_correction(slide.round_tag, slide.mask) + "\n")
    else:
        print_stats(decoder, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
