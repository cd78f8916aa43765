"""Test scenes: triangles, a median-split BVH in heap order, rays and lane answers."""

from dataclasses import dataclass

import numpy as np

from .layout import AXIS_NONE, Dispatch, Node

F32 = np.float32
FAR = F32(1.0e30)


@dataclass
class Scene:
    nodes: list
    triangles: np.ndarray
    leaf_of: dict

    @property
    def words(self):
        return [node.encode() for node in self.nodes]

    @property
    def bounds(self):
        return np.array([node.bounds for node in self.nodes], dtype=F32)


@dataclass
class Ray:
    origin: tuple
    direction: tuple
    tmax: float = float(FAR)
    tag: int = 0
    query: int = 0
    root: int = 1
    start: int = 1
    arrival: int = 0
    mask: int = 0xFF
    limit: int = 0
    spent: int = 0

    @property
    def signs(self):
        return sum(1 << axis for axis in range(3) if self.direction[axis] < 0)

    def dispatch(self):
        return Dispatch(tag=self.tag, query=self.query, signs=self.signs, root=self.root,
                        start=self.start, arrival=self.arrival, mask=self.mask,
                        limit=self.limit, spent=self.spent)


def build_heap(triangles, masks):
    """Median-split BVH with the root at node 1 and the children of node i at 2i and 2i+1.

    Node 0 is a filler that no link reaches. Every node's primitive base holds its
    own index, which is the test scenes' convention.
    """
    triangles = np.asarray(triangles, dtype=F32)
    count = len(triangles)
    if count < 2 or count & (count - 1):
        raise ValueError("the heap layout needs a power of two of triangles")
    low = triangles.min(axis=1)
    high = triangles.max(axis=1)
    centroid = triangles.mean(axis=1, dtype=np.float64)
    nodes = [None] * (2 * count)
    leaf_of = {}

    def links(index):
        if index == 1:
            return 0, 0
        return index >> 1, index ^ 1

    def build(index, prims, parent_axis):
        parent, sibling = links(index)
        if len(prims) == 1:
            prim = prims[0]
            bounds = tuple(float(value) for value in (*low[prim], *high[prim]))
            nodes[index] = Node(bounds=bounds, parent=parent, sibling=sibling, child=0,
                                leaf=1, axis=AXIS_NONE, parent_axis=parent_axis,
                                mask=masks[prim], prim_base=index, prim_count=1)
            leaf_of[index] = prim
            return nodes[index]

        spread = centroid[prims].max(axis=0) - centroid[prims].min(axis=0)
        axis = int(np.argmax(spread))
        order = sorted(prims, key=lambda prim: (centroid[prim, axis], prim))
        half = len(order) // 2
        near = build(2 * index, order[:half], axis)
        far = build(2 * index + 1, order[half:], axis)
        bounds = tuple(min(near.bounds[k], far.bounds[k]) for k in range(3)) \
            + tuple(max(near.bounds[k], far.bounds[k]) for k in range(3, 6))
        nodes[index] = Node(bounds=bounds, parent=parent, sibling=sibling, child=2 * index,
                            leaf=0, axis=axis, parent_axis=parent_axis,
                            mask=near.mask | far.mask, prim_base=index, prim_count=0)
        return nodes[index]

    build(1, list(range(count)), AXIS_NONE)
    nodes[0] = Node(prim_base=0)
    return Scene(nodes=nodes, triangles=triangles, leaf_of=leaf_of)


def random_triangles(rng, count, size, low=0.0, high=1.0):
    centres = rng.uniform(low, high, size=(count, 1, 3))
    offsets = rng.uniform(-size, size, size=(count, 3, 3))
    return (centres + offsets).astype(F32)


def ray_arrays(rays):
    origins = np.array([ray.origin for ray in rays], dtype=F32)
    directions = np.array([ray.direction for ray in rays], dtype=F32)
    tmax = np.array([ray.tmax for ray in rays], dtype=F32)
    if np.any(directions == 0):
        raise ValueError("ray directions need nonzero components for the slab test")
    return origins, directions, tmax


def box_hits(scene, rays):
    """Float32 slab test of every ray against every node box: bool [ray, node]."""
    origins, directions, tmax = ray_arrays(rays)
    bounds = scene.bounds
    inverse = F32(1.0) / directions
    start = (bounds[None, :, 0:3] - origins[:, None, :]) * inverse[:, None, :]
    end = (bounds[None, :, 3:6] - origins[:, None, :]) * inverse[:, None, :]
    near = np.minimum(start, end).max(axis=2)
    far = np.maximum(start, end).min(axis=2)
    return (near <= far) & (far >= F32(0.0)) & (near <= tmax[:, None])


def triangle_hits(scene, rays):
    """Float32 ray and triangle test of every ray against every leaf's triangle."""
    origins, directions, tmax = ray_arrays(rays)
    leaves = sorted(scene.leaf_of)
    triangles = scene.triangles[[scene.leaf_of[leaf] for leaf in leaves]]
    edge1 = triangles[:, 1] - triangles[:, 0]
    edge2 = triangles[:, 2] - triangles[:, 0]
    pvec = np.cross(directions[:, None, :], edge2[None, :, :])
    det = (edge1[None] * pvec).sum(axis=2)
    with np.errstate(divide="ignore", invalid="ignore"):
        inverse = F32(1.0) / det
        tvec = origins[:, None, :] - triangles[None, :, 0]
        u = (tvec * pvec).sum(axis=2) * inverse
        qvec = np.cross(tvec, edge1[None])
        v = (directions[:, None, :] * qvec).sum(axis=2) * inverse
        t = (edge2[None] * qvec).sum(axis=2) * inverse
        found = (np.abs(det) > F32(1e-12)) & (u >= 0) & (v >= 0) & (u + v <= 1) \
            & (t >= 0) & (t <= tmax[:, None])
    result = np.zeros((len(rays), len(scene.nodes)), dtype=bool)
    result[:, leaves] = found
    return result


def lane_answers(scene, rays):
    """Hit and terminate bits that the lane reports. Only occlusion rays (query
    kind 1) terminate, on a leaf whose box and triangle they both hit."""
    hits = box_hits(scene, rays)
    terms = triangle_hits(scene, rays) & hits
    occlusion = np.array([ray.query == 1 for ray in rays], dtype=bool)
    terms &= occlusion[:, None]
    return hits, terms
