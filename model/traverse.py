"""Stackless traversal of one ray by the ordered rule table."""

from dataclasses import dataclass, field

from .layout import (
    ARRIVE_CHILD, ARRIVE_PARENT, ARRIVE_SIBLING, AXIS_NONE, COUNT_MOD, KIND_BOX,
    KIND_PARENT, SERIAL_MOD, STATUS_FINISHED, STATUS_SUSPENDED, STATUS_TERMINATED,
    TOTAL_MAX, Completion, Dispatch,
)


class TraversalError(Exception):
    pass


@dataclass(frozen=True)
class Fetch:
    node: int
    kind: int
    serial: int
    culled: bool = False
    hit: bool = False
    terminate: bool = False
    rule: int = 0


@dataclass
class DispatchResult:
    dispatch: Dispatch
    fetches: list
    completion: Completion


@dataclass
class RayResult:
    dispatches: list = field(default_factory=list)

    @property
    def completion(self):
        return self.dispatches[-1].completion

    def count(self, kind):
        return sum(1 for result in self.dispatches for fetch in result.fetches
                   if fetch.kind == kind)

    @property
    def box_fetches(self):
        return self.count(KIND_BOX)

    @property
    def parent_fetches(self):
        return self.count(KIND_PARENT)

    def expect_word(self):
        return (self.box_fetches & 0xFFFF) << 48 | (self.parent_fetches & 0xFFFF) << 32 \
            | self.completion.encode()


def sign_on(signs, axis):
    if axis == AXIS_NONE:
        return 0
    return (signs >> axis) & 1


def near_child(node, signs):
    return node.child + sign_on(signs, node.axis)


def is_near_child(index, node, signs):
    return (index & 1) == sign_on(signs, node.parent_axis)


def total_of(spent, fetches):
    # Take the fetches since dispatch in full (up to 1024), so that a dispatch suspended
    # after 1024 fetches reports a saturated total rather than a wrapped one.
    return min(TOTAL_MAX, spent + fetches)


def run_dispatch(nodes, ray, hit, terminate):
    """Walk one dispatch. hit and terminate answer for the lane on a node index."""
    node, arrival = ray.start, ray.arrival
    limit = ray.limit % COUNT_MOD
    fetches = []

    def done(status, at_node, at_arrival):
        completion = Completion(ray.tag, status, at_node, at_arrival,
                                total_of(ray.spent, len(fetches)))
        return DispatchResult(ray, fetches, completion)

    if arrival == 3:
        raise TraversalError("arrival code 3 is dropped at dispatch")
    if node == ray.root and arrival == ARRIVE_CHILD:
        return done(STATUS_FINISHED, ray.root, ARRIVE_CHILD)

    while True:
        if node >= len(nodes):
            raise TraversalError(f"fetch of node {node} outside the scene")
        entry = nodes[node]
        serial = (ray.spent + len(fetches)) % SERIAL_MOD

        # Box fetch
        if arrival != ARRIVE_CHILD:
            culled = (entry.mask & ray.mask) == 0
            lane_hit = not culled and bool(hit(node))
            lane_terminate = not culled and bool(terminate(node))
            # Rule 1: a culled box never reaches the lane and counts as a miss.
            if lane_terminate:
                rule = 2
            elif lane_hit and not entry.leaf:
                rule = 3
            elif node == ray.root:
                rule = 4
            elif arrival == ARRIVE_PARENT:
                rule = 5
            else:
                rule = 6
            fetches.append(Fetch(node, KIND_BOX, serial, culled, lane_hit,
                                 lane_terminate, rule))
            if rule == 2:
                return done(STATUS_TERMINATED, node, arrival)
            if rule == 3:
                node, arrival = near_child(entry, ray.signs), ARRIVE_PARENT
            elif rule == 4:
                return done(STATUS_FINISHED, ray.root, ARRIVE_CHILD)
            elif rule == 5:
                node, arrival = entry.sibling, ARRIVE_SIBLING
            else:
                node, arrival = entry.parent, ARRIVE_CHILD

        # Parent fetch
        else:
            if is_near_child(node, entry, ray.signs):
                rule = 7
                next_state = (entry.sibling, ARRIVE_SIBLING)
            else:
                rule = 8
                next_state = (entry.parent, ARRIVE_CHILD)
            fetches.append(Fetch(node, KIND_PARENT, serial, rule=rule))
            node, arrival = next_state

        # After the move: root first, then the limit
        if node == ray.root and arrival == ARRIVE_CHILD:
            return done(STATUS_FINISHED, ray.root, ARRIVE_CHILD)
        if len(fetches) % COUNT_MOD == limit:
            return done(STATUS_SUSPENDED, node, arrival)


def run_ray(nodes, ray, hit, terminate, max_dispatches=64):
    """Dispatch a ray and resume it after every suspension until it completes."""
    result = RayResult()
    while True:
        step = run_dispatch(nodes, ray, hit, terminate)
        result.dispatches.append(step)
        if step.completion.status != STATUS_SUSPENDED:
            return result
        if len(result.dispatches) >= max_dispatches:
            raise TraversalError(f"ray still suspended after {max_dispatches} dispatches")
        ray = ray.resume(step.completion)


class RayTable:
    """Dispatch admission: which dispatches the scheduler takes and which it drops."""

    def __init__(self, rays):
        self.rays = rays
        self.in_flight = set()
        self.dropped = 0

    def dispatch(self, word):
        ray = Dispatch.decode(word)
        if ray.tag >= self.rays or ray.tag in self.in_flight or ray.arrival == 3:
            self.dropped += 1
            return None
        self.in_flight.add(ray.tag)
        return ray

    def complete(self, tag):
        self.in_flight.discard(tag)
