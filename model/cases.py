"""Read a test case folder back and check it against the traversal model."""

from dataclasses import dataclass
from pathlib import Path

from .layout import Dispatch, Node
from .traverse import run_ray


def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


def bit_rows(words):
    return [lambda node, word=word: (word >> node) & 1 for word in words]


@dataclass
class CaseFiles:
    name: str
    flags: int
    nodes: list
    rays: list
    hits: list
    terms: list
    expect: list

    def results(self):
        return [run_ray(self.nodes, ray, hit, terminate)
                for ray, hit, terminate in zip(self.rays, self.hits, self.terms)]

    def mismatches(self):
        return [index for index, (result, word) in enumerate(zip(self.results(), self.expect))
                if result.expect_word() != word]


def read_case(folder, suffix=""):
    folder = Path(folder)
    count, rays, flags = read_hex(folder / "meta.hex")[:3]
    nodes = [Node.decode(word) for word in read_hex(folder / f"nodes{suffix}.hex")]
    case = CaseFiles(
        name=folder.name,
        flags=flags,
        nodes=nodes,
        rays=[Dispatch.decode(word) for word in read_hex(folder / "rays.hex")],
        hits=bit_rows(read_hex(folder / f"hits{suffix}.hex")),
        terms=bit_rows(read_hex(folder / f"terms{suffix}.hex")),
        expect=read_hex(folder / f"expect{suffix}.hex"),
    )
    sizes = {len(case.rays), len(case.hits), len(case.terms), len(case.expect)}
    if len(nodes) != count or sizes != {rays}:
        raise ValueError(f"{folder}: line counts disagree with meta.hex")
    return case
