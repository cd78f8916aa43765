"""Word layouts and node placement, matching the package rtu_pkg."""

import struct
from dataclasses import dataclass, replace

RAYS_MIN = 48
RAYS_MAX = 96
SLICES = 4
NODE_CAPACITY = 2048
SLICE_NODES = 512

SERIAL_MOD = 128
COUNT_MOD = 1024
TOTAL_MAX = 1023

BOX_QUEUE_DEPTH = 8
PARENT_QUEUE_DEPTH = 2
LINK_CREDITS = 12
DONE_QUEUE_DEPTH = 8

# Arrival codes
ARRIVE_PARENT = 0
ARRIVE_SIBLING = 1
ARRIVE_CHILD = 2

# Completion status codes
STATUS_FINISHED = 0
STATUS_TERMINATED = 1
STATUS_SUSPENDED = 2

# Fetch kinds
KIND_BOX = 0
KIND_PARENT = 1

AXIS_NONE = 3

# Field positions, named as in rtu_pkg
NODE_PARENT_LSB = 192
NODE_SIBLING_LSB = 203
NODE_CHILD_LSB = 214
NODE_LEAF_BIT = 225
NODE_AXIS_LSB = 226
NODE_PARENT_AXIS_LSB = 228
NODE_MASK_LSB = 230
NODE_PRIM_LSB = 238
NODE_COUNT_LSB = 252

RAY_TAG_LSB = 0
RAY_QUERY_LSB = 7
RAY_SIGN_LSB = 9
RAY_ROOT_LSB = 12
RAY_START_LSB = 23
RAY_ARRIVAL_LSB = 34
RAY_MASK_LSB = 36
RAY_LIMIT_LSB = 44
RAY_SPENT_LSB = 54

DONE_TAG_LSB = 0
DONE_STATUS_LSB = 7
DONE_NODE_LSB = 9
DONE_ARRIVAL_LSB = 20
DONE_TOTAL_LSB = 22

LINK_TAG_LSB = 256
LINK_SERIAL_LSB = 263
LINK_QUERY_LSB = 270

HIT_TAG_LSB = 0
HIT_SERIAL_LSB = 7
HIT_HIT_BIT = 14
HIT_TERMINATE_BIT = 15


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def float32(value):
    return struct.unpack("<f", struct.pack("<f", value))[0]


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# Node placement

def slice_of(node):
    return ((node >> 1) & 1) << 1 | ((node ^ (node >> 2)) & 1)


def local_of(node):
    return (node >> 2) & 0x1FF


def bank_of(node):
    return (local_of(node) >> 8) & 1


def sram_address(node):
    return local_of(node) & 0xFF


def node_at(slice_index, local):
    """Inverse of the placement: the node held at (slice, local index)."""
    bit1 = (slice_index >> 1) & 1
    bit2 = local & 1
    bit0 = (slice_index & 1) ^ bit2
    return local << 2 | bit1 << 1 | bit0


# Node word (256 bits)

@dataclass(frozen=True)
class Node:
    bounds: tuple = (0.0,) * 6
    parent: int = 0
    sibling: int = 0
    child: int = 0
    leaf: int = 1
    axis: int = AXIS_NONE
    parent_axis: int = AXIS_NONE
    mask: int = 0xFF
    prim_base: int = 0
    prim_count: int = 0

    def encode(self):
        word = 0
        for index, value in enumerate(self.bounds):
            word |= float_bits(value) << (32 * index)
        word |= (self.parent & 0x7FF) << NODE_PARENT_LSB
        word |= (self.sibling & 0x7FF) << NODE_SIBLING_LSB
        word |= (self.child & 0x7FF) << NODE_CHILD_LSB
        word |= (self.leaf & 1) << NODE_LEAF_BIT
        word |= (self.axis & 3) << NODE_AXIS_LSB
        word |= (self.parent_axis & 3) << NODE_PARENT_AXIS_LSB
        word |= (self.mask & 0xFF) << NODE_MASK_LSB
        word |= (self.prim_base & 0x3FFF) << NODE_PRIM_LSB
        word |= (self.prim_count & 0xF) << NODE_COUNT_LSB
        return word

    @classmethod
    def decode(cls, word):
        bounds = tuple(bits_float(field(word, 32 * index, 32)) for index in range(6))
        return cls(
            bounds=bounds,
            parent=field(word, NODE_PARENT_LSB, 11),
            sibling=field(word, NODE_SIBLING_LSB, 11),
            child=field(word, NODE_CHILD_LSB, 11),
            leaf=field(word, NODE_LEAF_BIT, 1),
            axis=field(word, NODE_AXIS_LSB, 2),
            parent_axis=field(word, NODE_PARENT_AXIS_LSB, 2),
            mask=field(word, NODE_MASK_LSB, 8),
            prim_base=field(word, NODE_PRIM_LSB, 14),
            prim_count=field(word, NODE_COUNT_LSB, 4),
        )


# Dispatch word (64 bits)

@dataclass(frozen=True)
class Dispatch:
    tag: int = 0
    query: int = 0
    signs: int = 0
    root: int = 0
    start: int = 0
    arrival: int = ARRIVE_PARENT
    mask: int = 0xFF
    limit: int = 0
    spent: int = 0

    def encode(self):
        return (
            (self.tag & 0x7F) << RAY_TAG_LSB
            | (self.query & 3) << RAY_QUERY_LSB
            | (self.signs & 7) << RAY_SIGN_LSB
            | (self.root & 0x7FF) << RAY_ROOT_LSB
            | (self.start & 0x7FF) << RAY_START_LSB
            | (self.arrival & 3) << RAY_ARRIVAL_LSB
            | (self.mask & 0xFF) << RAY_MASK_LSB
            | (self.limit & 0x3FF) << RAY_LIMIT_LSB
            | (self.spent & 0x3FF) << RAY_SPENT_LSB
        )

    @classmethod
    def decode(cls, word):
        return cls(
            tag=field(word, RAY_TAG_LSB, 7),
            query=field(word, RAY_QUERY_LSB, 2),
            signs=field(word, RAY_SIGN_LSB, 3),
            root=field(word, RAY_ROOT_LSB, 11),
            start=field(word, RAY_START_LSB, 11),
            arrival=field(word, RAY_ARRIVAL_LSB, 2),
            mask=field(word, RAY_MASK_LSB, 8),
            limit=field(word, RAY_LIMIT_LSB, 10),
            spent=field(word, RAY_SPENT_LSB, 10),
        )

    def resume(self, completion):
        return replace(self, start=completion.node, arrival=completion.arrival,
                       spent=completion.total)


# Completion word (32 bits)

@dataclass(frozen=True)
class Completion:
    tag: int
    status: int
    node: int
    arrival: int
    total: int

    def encode(self):
        return (
            (self.tag & 0x7F) << DONE_TAG_LSB
            | (self.status & 3) << DONE_STATUS_LSB
            | (self.node & 0x7FF) << DONE_NODE_LSB
            | (self.arrival & 3) << DONE_ARRIVAL_LSB
            | (self.total & 0x3FF) << DONE_TOTAL_LSB
        )

    @classmethod
    def decode(cls, word):
        return cls(
            tag=field(word, DONE_TAG_LSB, 7),
            status=field(word, DONE_STATUS_LSB, 2),
            node=field(word, DONE_NODE_LSB, 11),
            arrival=field(word, DONE_ARRIVAL_LSB, 2),
            total=field(word, DONE_TOTAL_LSB, 10),
        )


# Link tag field and hit-order return

def link_word(node_word, tag, serial, query):
    return (node_word | (tag & 0x7F) << LINK_TAG_LSB | (serial & 0x7F) << LINK_SERIAL_LSB
            | (query & 3) << LINK_QUERY_LSB)


def hit_word(tag, serial, hit, terminate):
    return ((tag & 0x7F) << HIT_TAG_LSB | (serial & 0x7F) << HIT_SERIAL_LSB
            | (hit & 1) << HIT_HIT_BIT | (terminate & 1) << HIT_TERMINATE_BIT)
