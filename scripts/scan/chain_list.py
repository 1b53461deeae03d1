from pathlib import Path


class ChainListError(Exception):
    pass


class Flop:
    __slots__ = ("position", "name", "cell", "edge")

    def __init__(self, position, name, cell, edge):
        self.position = position
        self.name = name
        self.cell = cell
        self.edge = edge


def list_name(name):
    """Chain lists may keep the escaped brackets of a database name."""
    return name.replace("\\[", "[").replace("\\]", "]")


def read_chain_list(path):
    """Chain index to its flops in shift order, from scan_in to scan_out."""
    path = Path(path)
    if not path.is_file():
        raise ChainListError(f"{path}: no such chain list")
    chains = {}
    names = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 4:
            raise ChainListError(f"{path}:{number}: {len(fields)} fields, at least 4 expected")
        try:
            chain = int(fields[0])
            position = int(fields[1])
        except ValueError:
            raise ChainListError(f"{path}:{number}: chain and position must be integers") from None
        name = list_name(fields[2])
        edge = fields[5] if len(fields) > 5 else None
        if name in names:
            raise ChainListError(f"{path}:{number}: {name} is listed twice (first on line {names[name]})")
        names[name] = number
        chains.setdefault(chain, []).append(Flop(position, name, fields[3], edge))
    if not chains:
        raise ChainListError(f"{path}: no chain listed")
    for chain, flops in chains.items():
        flops.sort(key=lambda flop: flop.position)
        positions = [flop.position for flop in flops]
        if positions != list(range(len(flops))):
            raise ChainListError(f"{path}: positions of chain {chain} do not run from 0 to {len(flops) - 1}")
    return chains
