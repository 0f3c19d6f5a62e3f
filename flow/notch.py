def notch_corner(block):
    """South-west corner of the obstruction that every routing layer has in the north-east of the die."""
    die = block.getDieArea()
    routing = {layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
    found = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.xMax() == die.xMax() and box.yMax() == die.yMax():
            found.setdefault(box.getTechLayer().getName(), set()).add((box.xMin(), box.yMin()))
    corners = set.union(*found.values()) if found else set()
    if set(found) != routing or len(corners) != 1:
        raise ValueError(f"no single notch obstruction on every routing layer (found {sorted(found)})")
    x, y = corners.pop()
    if not (die.xMin() < x < die.xMax() and die.yMin() < y < die.yMax()):
        raise ValueError("the notch obstruction does not leave an L")
    return x, y
