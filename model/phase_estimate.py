#!/usr/bin/env python3
import argparse
import heapq
import random
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field, replace

import gen_vectors
import ufd_model as model

TARGET = 15300
GOAL = 14500
CELL_BUDGET = 600

# engines and banks
HOP_CYCLES = 5
PATH_DEPTH = 4
KNOWN_ROOTS = 8
KNOWN_DELAY = 3
ENTRY_CYCLES = 2
HANDOUTS = 4
LOOKUP_CYCLES = 2
SKIP_CYCLES = 3
PASS_BARRIER = 12

# load
CLEAR_CYCLES = 224
LOAD_EXTRA = 42
CLEAR_EXTRA = 12

# peel
LANES = 4
PEEL_BARRIER = 6
COMMIT_CYCLES = 1
DISPATCH_CYCLES = 7
DISPATCH_HOP = 6
LEVEL_SEARCH = 16
REVERSE_READ = 0.86
REVERSE_TOGGLE = 1.63
LEVEL_REVERSE = 4.1
RESIDUE_STEP = 10.4
RESIDUE_BASE = 2
SHARE_RECORDS = 128

VERTEX_TARGETS = model.VERTEX_BANKS
EDGE_TARGET = model.VERTEX_BANKS
TARGETS = model.VERTEX_BANKS + model.EDGE_BANKS

# a request step packs its bank, whether it writes, whether the context goes on without its
# response, and the cycles before it may issue
WRITE = 1 << 4
PIPE = 1 << 5
DELAY_SHIFT = 6


@dataclass(frozen=True)
class Design:
    name: str = "RTL"
    engines: int = 4
    contexts: int = 8
    ports: int = 1
    spare_bypass: bool = False
    frontier: str = "list"
    contact_filter: bool = False
    grow_pairs: bool = False
    grow_burst: bool = False
    write_skip: bool = False
    clear_defects: bool = False
    peel: str = "bfs"
    peel_lanes: int = 1
    visit_filter: int = 0
    peel_pairs: bool = False
    cells: float = 0.0
    note: str = ""


RTL = Design()


# edge placement
# with paired accesses the time edges are laid out check by check, so that the PAST and FUTURE
# edges of a vertex sit side by side in one bank word, as its NE and SW edges already do

def edge_place(edge, pairs):
    if pairs and edge >= model.SPACE_EDGES:
        age, check = divmod(edge - model.SPACE_EDGES, model.CHECKS)
        edge = model.SPACE_EDGES + 4 * (model.WINDOW * (check // 4) + age) + check % 4
    return edge % model.EDGE_BANKS, edge // model.EDGE_BANKS // 32


def edge_groups(pairs):
    table = []
    for links in model.ADJACENCY:
        by_direction = {direction: (direction, edge, far) for direction, edge, far in links}
        groups = []
        for first, second in ((0, None), (1, 2), (3, None), (4, 5)):
            members = [by_direction[direction] for direction in (first, second) if direction in by_direction]
            split = len(members) == 2 and (not pairs or edge_place(members[0][1], True) != edge_place(members[1][1], True))
            if split:
                groups.append(members[:1])
                groups.append(members[1:])
            elif members:
                groups.append(members)
        table.append(groups)
    return table


GROUPS = {False: edge_groups(False), True: edge_groups(True)}


# windows of a stream

class Recorder(model.Decoder):
    def __init__(self):
        super().__init__(profile=True)
        self.windows = []

    def slide(self, commit_rounds):
        events = [entry[1] for entry in self.held]
        super().slide(commit_rounds)
        self.windows.append((events, commit_rounds, self.slides[-1]))


def stream_windows(workload, slides, seed):
    generator = random.Random(seed)
    rounds = model.WINDOW + model.COMMIT * slides
    recorder = Recorder()
    if workload == "uncorrelated":
        measurement = 0
        for index in range(rounds):
            measurement ^= gen_vectors.random_events(generator, gen_vectors.EVENT_RATE)
            recorder.push(index % 256, measurement)
    else:
        rate = gen_vectors.phenomenological_rate()
        data_errors = 0
        for index in range(rounds):
            data_errors ^= gen_vectors.random_bits(generator, model.QUBITS, rate)
            measurement_errors = gen_vectors.random_bits(generator, model.CHECKS, rate)
            recorder.push(index % 256, model.syndrome_of(data_errors) ^ measurement_errors)
    return recorder.windows[1:]


def case_windows(path):
    recorder = Recorder()
    for item in model.read_stream(path):
        if item[0] == "flush":
            recorder.flush()
        else:
            recorder.push(item[1], item[2])
    return recorder.windows


def defects_of(events):
    defects = bytearray(model.VERTICES)
    for age, word in enumerate(events):
        base = age * model.CHECKS
        while word:
            low = word & -word
            defects[base + low.bit_length() - 1] = 1
            word ^= low
    return defects


# growth, request by request as the engines issue them

class PassRecord:
    __slots__ = ("kind", "sweep", "entries", "handouts", "appends", "vertex_port", "edge_port", "requests")

    def __init__(self, kind, sweep):
        self.kind = kind
        self.sweep = sweep
        self.entries = []
        self.handouts = 0
        self.appends = 0
        self.vertex_port = [0] * VERTEX_TARGETS
        self.edge_port = [0] * model.EDGE_BANKS
        self.requests = 0


class Replay:
    def __init__(self, defects, design):
        self.design = design
        self.bitmap = design.frontier == "bitmap"
        self.parent = list(range(model.VERTICES))
        self.rank = [0] * model.VERTICES
        self.parity = bytearray(defects)
        self.contact = bytearray(model.VERTICES)
        self.mark = bytearray(defects)
        self.state = bytearray(model.EDGES)
        self.steps = None
        self.record = None
        self.appends = None
        self.rounds = 0
        self.limit = False
        self.passes = []
        self.overflows = 0

    def request(self, target, write, pipe=False, delay=0):
        self.steps.append(target | (WRITE if write else 0) | (PIPE if pipe else 0) | (delay << DELAY_SHIFT))
        record = self.record
        record.requests += 1
        if target < VERTEX_TARGETS:
            record.vertex_port[target] += 2 if write else 1
        else:
            record.edge_port[target - EDGE_TARGET] += 2 if write else 1

    def vertex(self, vertex, write, pipe=False):
        self.request(vertex % VERTEX_TARGETS, write, pipe)

    def find(self, start, stop=None, known=None):
        # the record of start is in hand, so READ parents up to the root, a root in the table or the stop vertex
        parent = self.parent
        vertex = start
        path = []
        while parent[vertex] != vertex:
            up = parent[vertex]
            if stop is not None and up == stop:
                return up, None
            if known is not None and up in known:
                return up, path
            path.append(vertex)
            vertex = up
            self.vertex(vertex, False)
        return vertex, path[:-1]

    def compress(self, root, path):
        path = path[:PATH_DEPTH]
        for index, node in enumerate(path):
            self.parent[node] = root
            self.vertex(node, True, pipe=index < len(path) - 1)

    def push(self, vertex):
        # with the bitmap a push is an append alone, since a second append of a vertex sets the same bit
        if not self.bitmap:
            self.vertex(vertex, True)
        if not self.mark[vertex]:
            self.mark[vertex] = 1
            self.appends.append(vertex)

    def check_entry(self, vertex, sweep, table):
        # an engine's root table takes a root once its find is back, by which time the engine has
        # started about KNOWN_DELAY more entries
        known, waiting, count = table
        self.vertex(vertex, not self.bitmap)
        if sweep and not self.mark[vertex]:
            return None
        table[2] = count + 1
        while waiting and waiting[0][0] <= count:
            root = waiting.pop(0)[1]
            if root not in known:
                known.append(root)
                if len(known) > KNOWN_ROOTS:
                    known.pop(0)
        self.mark[vertex] = 0
        root, path = self.find(vertex, known=known)
        if path:
            self.compress(root, path)
        if root not in known:
            waiting.append((count + KNOWN_DELAY, root))
        if self.contact[root]:
            return None
        if sweep:
            self.vertex(vertex, True, pipe=True)
        return self.parity[root]

    def grow_entry(self, vertex, keep):
        design = self.design
        state = self.state
        if not keep:
            self.push(vertex)
            return
        groups = GROUPS[design.grow_pairs][vertex]
        regrow = False
        full = []
        cached = [None]
        skipped = 6 - sum(len(group) for group in groups)
        for number, group in enumerate(groups):
            bank, _ = edge_place(group[0][1], design.grow_pairs)
            quiet = design.write_skip and all(state[edge] == 2 for _, edge, _ in group)
            if design.grow_burst:
                pipe = number < len(groups) - 1
                wait = LOOKUP_CYCLES if number == 0 else 0
            else:
                pipe = False
                wait = LOOKUP_CYCLES + (SKIP_CYCLES * skipped if number == 0 else 0)
            self.request(EDGE_TARGET + bank, not quiet, pipe=pipe, delay=wait)
            for _, edge, far in group:
                level = state[edge]
                if level < 2:
                    state[edge] = level + 1
                if level == 0:
                    regrow = True
                elif level == 1:
                    if design.grow_burst:
                        full.append(far)
                    else:
                        self.unite(vertex, far, cached)
        for far in full:
            self.unite(vertex, far, cached)
        if regrow and not (design.contact_filter and cached[0] is not None and self.contact[cached[0]]):
            self.push(vertex)

    def unite(self, vertex, far, cached):
        # cached[0] is the root on which the entry's last union or merge ended
        start = vertex if cached[0] is None else cached[0]
        if far == model.BOUNDARY:
            self.vertex(start, False)
            root, path = self.find(start)
            self.compress(root, path)
            self.vertex(root, True)
            self.contact[root] = 1
            cached[0] = root
            return
        self.vertex(far, not self.bitmap)
        root = self.join(vertex, far, cached)
        if not self.mark[far] and not (self.design.contact_filter and self.contact[root]):
            self.mark[far] = 1
            self.appends.append(far)

    def join(self, vertex, far, cached):
        parent = self.parent
        start = vertex if cached[0] is None else cached[0]
        if cached[0] is not None and (parent[far] == cached[0] or far == cached[0]):
            return cached[0]
        far_root, path = self.find(far, stop=cached[0])
        if path is None:
            return cached[0]
        self.compress(far_root, path)
        self.vertex(start, False)
        if parent[start] == far_root or start == far_root:
            cached[0] = far_root
            return far_root
        root, path = self.find(start, stop=far_root)
        if path is None:
            cached[0] = far_root
            return far_root
        self.compress(root, path)
        if root == far_root:
            cached[0] = root
            return root
        low, high = (root, far_root) if (self.rank[root], root) < (self.rank[far_root], far_root) else (far_root, root)
        parent[low] = high
        self.vertex(low, True)
        increment = self.rank[low] == self.rank[high]
        if self.parity[low] or self.contact[low] or increment:
            self.parity[high] ^= self.parity[low]
            self.contact[high] |= self.contact[low]
            if increment:
                self.rank[high] += 1
            self.vertex(high, True)
        cached[0] = high
        return high

    def begin(self, kind, sweep):
        self.record = PassRecord(kind, sweep)
        self.passes.append(self.record)
        return self.record

    def entry(self):
        self.steps = []
        self.record.entries.append(self.steps)

    def run(self):
        bitmap = self.bitmap
        engines = self.design.engines
        ping = [vertex for vertex in range(model.VERTICES) if self.mark[vertex]]
        sweep = False
        if not bitmap and len(ping) > model.FRONTIER_ENTRIES:
            del ping[model.FRONTIER_ENTRIES:]
            sweep = True
            self.overflows += 1
        while True:
            # check pass
            record = self.begin("check", sweep)
            if sweep:
                entries = range(model.VERTICES)
            elif bitmap:
                entries = [vertex for vertex in range(model.VERTICES) if self.mark[vertex]]
            else:
                entries = ping
            tables = [[[], [], 0] for _ in range(engines)]
            decided = []
            for index, vertex in enumerate(entries):
                self.entry()
                keep = self.check_entry(vertex, sweep, tables[index % engines])
                if keep is not None:
                    decided.append((vertex, keep))
            record.handouts = len(record.entries)
            record.appends = len(decided)
            if not any(keep for _, keep in decided):
                break
            self.rounds += 1

            # grow pass, where the bitmap frontier itself carries an entry that is not kept over to the next list
            record = self.begin("grow", sweep)
            self.appends = []
            if sweep:
                queued = dict(decided)
                for vertex in range(model.VERTICES):
                    self.entry()
                    self.vertex(vertex, True)
                    if vertex in queued:
                        self.grow_entry(vertex, queued[vertex])
            else:
                for vertex, keep in sorted(decided) if bitmap else decided:
                    if bitmap and not keep:
                        self.push(vertex)
                        continue
                    self.entry()
                    self.grow_entry(vertex, keep)
            record.handouts = len(record.entries)
            record.appends = len(self.appends)
            ping = self.appends
            sweep = False
            if not bitmap and len(ping) > model.FRONTIER_ENTRIES:
                sweep = True
                self.overflows += 1
                del ping[model.FRONTIER_ENTRIES:]
            if self.rounds == model.GROWTH_LIMIT:
                self.limit = True
                break


# request ports and banks, cycle by cycle

@dataclass
class PortUse:
    grants: int = 0
    busy: int = 0
    refused: int = 0
    not_ready: int = 0


def simulate_pass(entries, design, use):
    engines = design.engines
    contexts = design.contexts
    ports = design.ports
    requesters = engines * ports
    total = len(entries)
    taken = 0
    done = 0
    now = 0
    last_grant = 0

    context_steps = [[None] * contexts for _ in range(engines)]
    context_position = [[0] * contexts for _ in range(engines)]
    context_ready = [[0] * contexts for _ in range(engines)]
    context_free = [list(range(contexts)) for _ in range(engines)]
    issue_pointer = [0] * engines
    queues = [[] for _ in range(requesters)]
    last_write = [-9] * TARGETS
    earlier_write = [-9] * TARGETS
    pending = [0] * TARGETS
    pointer = [0] * TARGETS
    finishing = []
    busy = [0] * requesters

    while done < total:
        # hand-outs
        handed = 0
        for engine in range(engines):
            if taken < total and handed < HANDOUTS and context_free[engine]:
                context = context_free[engine].pop()
                context_steps[engine][context] = entries[taken]
                context_position[engine][context] = 0
                context_ready[engine][context] = now + ENTRY_CYCLES + (entries[taken][0] >> DELAY_SHIFT)
                taken += 1
                handed += 1

        # bank grants
        # a bank refuses in the cycle in which a write granted two cycles before is written back,
        # and with skipped writes an edge bank refuses only while two write-backs wait
        blocked = [last_write[target] == now - 2 or earlier_write[target] == now - 2 for target in range(TARGETS)]
        if design.write_skip:
            for target in range(EDGE_TARGET, TARGETS):
                blocked[target] = pending[target] > 1
        heads = {}
        for requester in range(requesters):
            queue = queues[requester]
            if not queue:
                continue
            busy[requester] += 1
            target = queue[0][0] & 15
            if design.spare_bypass and blocked[target] and len(queue) > 1 and not blocked[queue[1][0] & 15]:
                queue[0], queue[1] = queue[1], queue[0]
                target = queue[0][0] & 15
            heads.setdefault(target, []).append(requester)
        granted = [False] * TARGETS
        for target, asking in heads.items():
            if blocked[target]:
                use.refused += len(asking)
                use.not_ready += len(asking)
                continue
            granted[target] = True
            start = pointer[target]
            chosen = min(asking, key=lambda requester: (requester - start) % requesters)
            use.refused += len(asking) - 1
            use.grants += 1
            pointer[target] = (chosen + 1) % requesters
            step, engine, context, last = queues[chosen].pop(0)
            last_grant = now
            if step & WRITE:
                earlier_write[target] = last_write[target]
                last_write[target] = now
                pending[target] += 1
            if step & PIPE:
                continue
            if last:
                heapq.heappush(finishing, (now + HOP_CYCLES, engine, context))
            else:
                following = context_steps[engine][context][context_position[engine][context]]
                context_ready[engine][context] = now + HOP_CYCLES + (following >> DELAY_SHIFT)
        if design.write_skip:
            for target in range(EDGE_TARGET, TARGETS):
                if pending[target] and not granted[target]:
                    pending[target] -= 1

        # contexts free once their last response is back
        while finishing and finishing[0][0] <= now:
            _, engine, context = heapq.heappop(finishing)
            context_steps[engine][context] = None
            context_free[engine].append(context)
            done += 1

        # issue, one request a port, behind an address register and its spare
        for engine in range(engines):
            steps_of = context_steps[engine]
            ready_of = context_ready[engine]
            for port in range(ports):
                queue = queues[engine * ports + port]
                if len(queue) >= 2:
                    continue
                start = issue_pointer[engine]
                for offset in range(contexts):
                    context = (start + offset) % contexts
                    steps = steps_of[context]
                    if steps is None or ready_of[context] > now:
                        continue
                    position = context_position[engine][context]
                    step = steps[position]
                    position += 1
                    context_position[engine][context] = position
                    last = position == len(steps)
                    queue.append((step, engine, context, last))
                    if step & PIPE:
                        if last:
                            context_steps[engine][context] = None
                            context_free[engine].append(context)
                            done += 1
                        else:
                            ready_of[context] = now + 1 + (steps[position] >> DELAY_SHIFT)
                    else:
                        ready_of[context] = 1 << 30
                    issue_pointer[engine] = (context + 1) % contexts
                    break
        now += 1
    use.busy += max(busy) if busy else 0
    return max(now, last_grant + HOP_CYCLES) + PASS_BARRIER


# peel, as the lanes search and reverse

class TreeRecord:
    __slots__ = ("passed", "hops", "after", "records", "scan", "ereads", "visits", "reverse", "toggles", "path",
                 "depth", "level_records", "level_ereads", "level_visits", "level_toggles")


def peel_replay(defects, state, parent, pairs=False, recent=0):
    defect = bytearray(defects)
    visited = bytearray(model.VERTICES)
    position = [0] * model.VERTICES
    tree_edge = [0] * model.VERTICES
    tree_parent = [0] * model.VERTICES
    level = [0] * model.VERTICES
    flips = bytearray(model.EDGES)
    trees = []
    passed = 0

    candidates = [vertex for vertex in range(model.VERTICES) if defects[vertex]]
    for root in candidates:
        if visited[root]:
            passed += 1
            continue
        visited[root] = 1
        level[root] = 0
        order = [root]
        boundary_vertex = model.BOUNDARY
        boundary_edge = 0
        scan = 0
        ereads = 0
        visits = 1
        level_ereads = [0]
        level_visits = [1]
        index = 0

        # breadth-first search, one scan step a group of directions
        while index < len(order):
            vertex = order[index]
            index += 1
            depth = level[vertex]
            if depth == len(level_ereads):
                level_ereads.append(0)
                level_visits.append(0)
            groups = GROUPS[pairs][vertex]
            scan += 6 - sum(1 for group in groups if len(group) == 2)
            for group in groups:
                wanted = False
                for direction, edge, neighbour in group:
                    if vertex != root and edge == tree_edge[vertex]:
                        if len(group) == 1:
                            scan -= 1
                        continue
                    if neighbour == model.BOUNDARY and boundary_vertex != model.BOUNDARY:
                        continue
                    wanted = True
                    if state[edge] != 2:
                        continue
                    if neighbour == model.BOUNDARY:
                        boundary_vertex = vertex
                        boundary_edge = edge
                        continue
                    if recent and visited[neighbour] and position[neighbour] >= len(order) - recent:
                        continue
                    visits += 1
                    level_visits[depth] += 1
                    if not visited[neighbour]:
                        visited[neighbour] = 1
                        position[neighbour] = len(order)
                        tree_parent[neighbour] = vertex
                        tree_edge[neighbour] = edge
                        level[neighbour] = depth + 1
                        order.append(neighbour)
                if wanted:
                    ereads += 1
                    level_ereads[depth] += 1

        # reverse, from the last record whose vertex held a defect
        last_defect = 0
        for number, vertex in enumerate(order):
            if defect[vertex]:
                last_defect = number
        toggles = 0
        level_toggles = [0] * len(level_ereads)
        for vertex in reversed(order[1:]):
            if defect[vertex]:
                defect[vertex] = 0
                flips[tree_edge[vertex]] ^= 1
                defect[tree_parent[vertex]] ^= 1
                toggles += 1
                level_toggles[level[vertex]] += 1

        # residue
        path = 0
        if defect[root]:
            defect[root] = 0
            if boundary_vertex != model.BOUNDARY:
                flips[boundary_edge] ^= 1
                vertex = boundary_vertex
                while vertex != root:
                    path += 1
                    flips[tree_edge[vertex]] ^= 1
                    vertex = tree_parent[vertex]

        tree = TreeRecord()
        tree.passed = passed
        passed = 0
        tree.hops = 0
        vertex = root
        while parent[vertex] != vertex:
            vertex = parent[vertex]
            tree.hops += 1
        tree.after = 0
        tree.records = len(order)
        tree.scan = scan
        tree.ereads = ereads
        tree.visits = visits
        tree.reverse = last_defect
        tree.toggles = toggles
        tree.path = path
        tree.depth = len(level_ereads) - 1
        tree.level_records = [0] * len(level_ereads)
        for vertex in order:
            tree.level_records[level[vertex]] += 1
        tree.level_ereads = level_ereads
        tree.level_visits = level_visits
        tree.level_toggles = level_toggles
        trees.append(tree)
    if trees:
        trees[-1].after = passed
    return flips, trees


def mask_of(flips, commit_rounds):
    mask = 0
    for age in range(commit_rounds):
        base = age * model.QUBITS
        for qubit in range(model.QUBITS):
            if flips[base + qubit]:
                mask ^= 1 << qubit
    return mask


def tree_cycles(tree, lanes):
    # lanes that share a tree scan and read its edges side by side, while its VISITs leave in
    # search order from the owner's vertex port and the owner reverses alone
    levels = tree.depth + 1
    search = max(tree.scan / lanes, tree.ereads / lanes, tree.visits) + LEVEL_SEARCH * levels
    reverse = REVERSE_READ * tree.reverse + REVERSE_TOGGLE * tree.toggles + LEVEL_REVERSE * levels
    return search + reverse + RESIDUE_STEP * tree.path + RESIDUE_BASE


def level_tree_cycles(tree, lanes):
    # every lane takes its share of a level, with all six directions and a SETDIR for each record,
    # and a level starts once the last VISIT of the level before has returned
    search = 0.0
    reverse = 0.0
    for records, ereads, visits, toggles in zip(tree.level_records, tree.level_ereads, tree.level_visits,
                                                tree.level_toggles):
        share = -(-records // lanes)
        search += max(6 * share, (ereads + records) / lanes, (visits + 2 * records) / lanes) + LEVEL_SEARCH
        reverse += (REVERSE_READ * records + REVERSE_TOGGLE * toggles) / lanes + LEVEL_REVERSE
    return search + reverse + RESIDUE_STEP * tree.path + RESIDUE_BASE


def peel_cycles(trees, design):
    # a large tree takes helper lanes once they fall idle, and runs at the shared rate from then on
    cost = level_tree_cycles if design.peel == "levels" else tree_cycles
    lanes = [0.0] * LANES
    dispatcher = 0.0
    biggest = max(trees, key=lambda tree: tree.records) if trees else None
    largest = 0.0
    for tree in trees:
        dispatcher += DISPATCH_CYCLES * tree.passed + DISPATCH_HOP * (1 + tree.hops)
        order = sorted(range(LANES), key=lambda number: lanes[number])
        if tree.records > model.LANE_RECORDS:
            start = max(max(lanes), dispatcher)
            end = start + cost(tree, 1)
            lanes = [end] * LANES
        else:
            lane = order[0]
            start = max(lanes[lane], dispatcher)
            alone = cost(tree, 1)
            end = start + alone
            if design.peel_lanes > 1 and tree.records >= SHARE_RECORDS:
                helpers = order[1:design.peel_lanes]
                joined = max(start, max(lanes[number] for number in helpers))
                if joined < end:
                    end = joined + (end - joined) * cost(tree, design.peel_lanes) / alone
                    for number in helpers:
                        lanes[number] = end
            lanes[lane] = end
        if tree is biggest:
            largest = end - start
        dispatcher = start + 1
    last = dispatcher + DISPATCH_CYCLES * (trees[-1].after if trees else 0)
    return max(max(lanes), last) + PEEL_BARRIER, largest


# slide phases

@dataclass
class SlidePhases:
    load: float
    check: float
    grow: float
    peel: float
    sweep: float
    defects: int
    largest: int
    largest_cycles: float
    use: PortUse
    bounds: dict = field(default_factory=dict)

    @property
    def total(self):
        return self.load + self.check + self.grow + self.peel


def slide_phases(events, commit_rounds, reference, design):
    defects = defects_of(events)
    replay = Replay(defects, design)
    replay.run()
    flips, trees = peel_replay(defects, replay.state, replay.parent, design.peel_pairs, design.visit_filter)
    if mask_of(flips, commit_rounds) != reference.mask or replay.rounds != reference.growth_rounds:
        raise RuntimeError("the replay's flip mask or growth rounds differ from the reference model's")

    load = CLEAR_CYCLES + (CLEAR_EXTRA if design.clear_defects else LOAD_EXTRA + sum(defects))
    check = grow = sweep = 0.0
    use = PortUse()
    bounds = {"request ports": 0.0, "vertex banks": 0.0, "edge banks": 0.0, "frontier": 0.0}
    for record in replay.passes:
        cycles = simulate_pass(record.entries, design, use)
        if record.kind == "check":
            check += cycles
        else:
            grow += cycles
        if record.sweep:
            sweep += cycles
        bounds["request ports"] += record.requests / (design.engines * design.ports)
        bounds["vertex banks"] += max(record.vertex_port)
        bounds["edge banks"] += max(record.edge_port)
        bounds["frontier"] += max(record.handouts, record.appends) / HANDOUTS
    peel, largest_cycles = peel_cycles(trees, design)
    largest = max((tree.records for tree in trees), default=0)
    return SlidePhases(load, check, grow, peel + COMMIT_CYCLES, sweep, sum(defects), largest, largest_cycles,
                       use, bounds)


# candidates, each priced alone on the RTL and then as part of the sets

FRONTIER = Design(name="bitmap frontier", frontier="bitmap", cells=50,
                  note="2-bit vertex bitmaps in the list SRAMs, handed out in index order, with no MARK, POP or sweep")
BYPASS = Design(name="spare bypass", spare_bypass=True, cells=80,
                note="an engine offers its spare request when the bank of the held one is not ready")
FILTER = Design(name="contact filter", contact_filter=True, cells=40,
                note="no push into a cluster whose root answered with contact")
PAIRS = Design(name="paired GROW", grow_pairs=True, cells=200,
               note="GROW2 on the NE/SW and PAST/FUTURE pairs of one bank word, with the time edges laid out by check")
CLEAR = Design(name="defects in the clear", clear_defects=True, cells=80,
                note="the clear writes each record with its detection event, and the ring words fill the ping bitmap")
SKIP = Design(name="edge write skip", write_skip=True, cells=120,
              note="edge banks write back only a changed word, from a two-entry write buffer")
BURST = Design(name="GROW burst", grow_burst=True, cells=100,
               note="an entry's GROWs back to back, unions after the last response")
PORT = Design(name="second request port", ports=2, cells=700,
              note="two address registers an engine, 18 crossbar requesters")
FIVE = Design(name="5 engines x 6 contexts", engines=5, contexts=6, cells=275,
              note="one engine more, two contexts fewer in each")
FIVE_SMALL = Design(name="5 engines x 5 contexts", engines=5, contexts=5, cells=-400,
                    note="one engine more, three contexts fewer in each")
SIX = Design(name="6 engines", engines=6, cells=3100, note="two engines more")
EIGHT = Design(name="8 engines", engines=8, cells=6200, note="four engines more")
SHARE = Design(name="two-lane peel", peel_lanes=2, cells=160,
               note="an idle lane scans the odd records of a large tree, and the owner issues every VISIT in order")
RECENT = Design(name="recent-visit filter", visit_filter=8, cells=120,
                note="no VISIT to a vertex in flight, queued or in the store's assembly word")
EREAD2 = Design(name="paired EREAD", peel_pairs=True, cells=240,
                note="EREAD2 on the same pairs, so that the lane scans four direction groups")
LEVELS = Design(name="level-synchronous peel", peel="levels", peel_lanes=4, cells=350,
                note="all lanes on each BFS level, parents chosen by the child, which changes the decoding function")

CANDIDATES = (FRONTIER, BYPASS, FILTER, PAIRS, CLEAR, SKIP, BURST, PORT, FIVE_SMALL, FIVE, SIX, EIGHT, SHARE, RECENT,
              EREAD2, LEVELS)


def combine(name, parts):
    design = RTL
    cells = 0.0
    for part in parts:
        changes = {key: getattr(part, key) for key in Design.__dataclass_fields__
                   if key not in ("name", "cells", "note") and getattr(part, key) != getattr(RTL, key)}
        design = replace(design, **changes)
        cells += part.cells
    return replace(design, name=name, cells=cells, note=" + ".join(part.name for part in parts))


SETS = (
    combine("growth set", (FRONTIER, BYPASS, FILTER, PAIRS, CLEAR)),
    combine("growth and shared peel", (FRONTIER, BYPASS, FILTER, PAIRS, CLEAR, SHARE)),
    combine("chosen set", (FRONTIER, BYPASS, FILTER, PAIRS, CLEAR, SHARE, RECENT, EREAD2, FIVE_SMALL)),
    combine("chosen set + write skip", (FRONTIER, BYPASS, FILTER, PAIRS, CLEAR, SHARE, RECENT, EREAD2, FIVE_SMALL, SKIP)),
    combine("smallest set at 14,500", (FRONTIER, BYPASS, FILTER, PAIRS, CLEAR, SHARE, RECENT, EREAD2, FIVE, SKIP)),
    combine("all, 8 engines", (FRONTIER, BYPASS, FILTER, PAIRS, CLEAR, SHARE, RECENT, EREAD2, EIGHT, SKIP)),
)


# report

def estimate(job):
    windows, design = job
    return [slide_phases(events, commit_rounds, reference, design) for events, commit_rounds, reference in windows]


def mean(values):
    values = list(values)
    return sum(values) / len(values)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def run_designs(windows, designs, jobs):
    chunks = [windows[index::jobs] for index in range(jobs)]
    results = {}
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        for design in designs:
            parts = list(pool.map(estimate, [(chunk, design) for chunk in chunks]))
            results[design] = [parts[number % jobs][number // jobs] for number in range(len(windows))]
    return results


def phase_line(label, rows, width):
    return (f"{label:{width}s} {mean(r.load for r in rows):6.0f} {mean(r.check for r in rows):6.0f} "
            f"{mean(r.grow for r in rows):6.0f} {mean(r.peel for r in rows):6.0f} {mean(r.total for r in rows):7.0f} "
            f"{percentile([r.total for r in rows], 0.99):7.0f}")


def summary(workload, slides):
    lines = [f"{workload}: {len(slides)} slides"]
    figures = (
        ("defects", lambda s: s.defects),
        ("growth rounds", lambda s: s.growth_rounds),
        ("full edges", lambda s: s.full_edges),
        ("unions", lambda s: s.unions),
        ("cluster vertices", lambda s: s.cluster_vertices),
        ("frontier pushes", lambda s: s.pushes),
        ("largest cluster", lambda s: s.largest_cluster),
        ("queued vertices at a check pass, largest", lambda s: s.queued_max),
        ("open cluster vertices at a round start, largest", lambda s: s.open_max),
        ("kept entries in one round, largest", lambda s: max(p.kept for p in s.passes)),
        ("overflowed passes", lambda s: s.overflows),
        ("sweep passes", lambda s: sum(1 for p in s.passes if p.sweep)),
        ("grow operations", lambda s: sum(p.edge_writes for p in s.passes)),
        ("find reads", lambda s: sum(sum(p.vertex_reads) for p in s.passes)),
        ("peel trees", lambda s: len(s.trees)),
    )
    for name, value in figures:
        values = [value(slide) for slide in slides]
        lines.append(f"  {name:48s} mean {mean(values):8.1f}  p99 {percentile(values, 0.99):6d}  max {max(values):6d}")
    overflow = sum(1 for slide in slides if slide.overflow)
    lines.append(f"  slides with a frontier overflow    {overflow} of {len(slides)}")
    first_sweeps = {}
    for slide in slides:
        checks = [counts for counts in slide.passes if counts.kind == "check"]
        rounds = [number + 1 for number, counts in enumerate(checks) if counts.sweep]
        if rounds:
            first_sweeps[rounds[0]] = first_sweeps.get(rounds[0], 0) + 1
    parts = ", ".join(f"round {number}: {count}" for number, count in sorted(first_sweeps.items()))
    lines.append(f"  first sweeping round                {parts or 'none'}")

    entries = sum(counts.entries for slide in slides for counts in slide.passes if counts.kind == "check")
    settled = sum(counts.settled for slide in slides for counts in slide.passes if counts.kind == "check")
    lines.append(f"  check pass entries with contact     {100 * settled / entries:.0f}%")

    busiest = 0
    average = 0
    for slide in slides:
        for counts in slide.passes:
            loads = [reads + 2 * writes for reads, writes in zip(counts.vertex_reads, counts.vertex_writes)]
            busiest += max(loads)
            average += sum(loads) / model.VERTEX_BANKS
    lines.append(f"  busiest vertex bank over the mean   {busiest / average:.2f}")

    limits = sum(1 for slide in slides if slide.growth_limit)
    errors = sum(slide.peel_errors for slide in slides)
    lines.append(f"  growth limit {limits}, peel errors {errors}")
    return lines


def report_bounds(rows):
    growth = mean(r.check + r.grow for r in rows)
    use_grants = mean(r.use.grants for r in rows)
    use_refused = mean(r.use.refused for r in rows)
    use_ready = mean(r.use.not_ready for r in rows)
    print(f"  growth {growth:,.0f} cycles; per pass sums of the bounds: "
          + ", ".join(f"{name} {mean(r.bounds[name] for r in rows):,.0f}" for name in rows[0].bounds))
    print(f"  busiest request port held a request {mean(r.use.busy for r in rows):,.0f} cycles; "
          f"{use_grants:,.0f} grants and {use_refused:,.0f} refusals in all, {use_ready:,.0f} of them at a bank "
          f"that was writing back")
    print(f"  sweep passes {mean(r.sweep for r in rows):,.0f} cycles; largest tree {mean(r.largest for r in rows):,.0f} "
          f"records, {mean(r.largest_cycles for r in rows):,.0f} cycles on its lanes; peel {mean(r.peel for r in rows):,.0f}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="RINCA-UFD phase cycle estimate")
    parser.add_argument("--slides", type=int, default=1000, help="steady-state slides a workload")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--case", help="a .syn file, whose steady slides (all but the first and last) are estimated")
    parser.add_argument("--candidates", action="store_true", help="price the candidate changes and their sets")
    parser.add_argument("--engines", type=int, default=RTL.engines, help="engines of the RTL estimate")
    arguments = parser.parse_args(argv)
    rtl = replace(RTL, engines=arguments.engines)

    header = "design                            cells   load  check   grow   peel   total     p99"
    if arguments.case:
        windows = case_windows(arguments.case)[1:-1]
        streams = (("case", windows),)
    elif arguments.candidates:
        streams = (("uncorrelated", stream_windows("uncorrelated", arguments.slides, arguments.seed)),)
    else:
        streams = tuple((workload, stream_windows(workload, arguments.slides, arguments.seed + index))
                        for index, workload in enumerate(("uncorrelated", "phenomenological")))

    if not arguments.candidates:
        if arguments.case:
            rows = run_designs(streams[0][1], (rtl,), arguments.jobs)[rtl]
            print("slide defects largest   load  check   grow   peel   total")
            for number, row in enumerate(rows, 1):
                print(f"{number:5d} {row.defects:7d} {row.largest:7d} {row.load:6.0f} {row.check:6.0f} "
                      f"{row.grow:6.0f} {row.peel:6.0f} {row.total:7.0f}")
            print()
        print(header)
        for workload, windows in streams:
            rows = run_designs(windows, (rtl,), arguments.jobs)[rtl]
            print(phase_line(f"RTL, {workload:29s}     0", rows, 38))
            report_bounds(rows)
        if not arguments.case:
            for workload, windows in streams:
                print()
                for line in summary(workload, [reference for _, _, reference in windows]):
                    print(line)
        return 0

    designs = (RTL,) + CANDIDATES + SETS
    results = run_designs(streams[0][1], designs, arguments.jobs)
    print(header)
    for design in designs:
        print(phase_line(f"{design.name:32s} {design.cells:5.0f}", results[design], 38))
    print()
    for design in SETS:
        rows = results[design]
        total = mean(r.total for r in rows)
        fits = "within" if design.cells <= CELL_BUDGET else "over"
        print(f"{design.name}: {design.note}")
        print(f"  {design.cells:.0f} um2 of cells, {fits} the {CELL_BUDGET} um2 left by the outline; {total:,.0f} cycles, "
              f"{total - TARGET:+,.0f} against {TARGET:,} and {total - GOAL:+,.0f} against {GOAL:,}")
        report_bounds(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
