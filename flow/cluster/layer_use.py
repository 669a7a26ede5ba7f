# Global-route use of M6 and M7 over each pipe's tiles, from the router's gcell usage
import os
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["CLUSTER_INPUT"])
block = design.getBlock()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("ERROR layer_use: the database holds no global-route grid")
columns = grid.getGridX()
rows = grid.getGridY()
die = block.getDieArea()
columns.append(die.xMax())
rows.append(die.yMax())
layers = [block.getDataBase().getTech().findLayer(name) for name in ("M6", "M7")]


def use_over(boxes):
    totals = {layer.getName(): [0, 0, 0] for layer in layers}
    for i in range(len(columns) - 1):
        x = (columns[i] + columns[i + 1]) // 2
        for j in range(len(rows) - 1):
            y = (rows[j] + rows[j + 1]) // 2
            if not any(box.xMin() <= x < box.xMax() and box.yMin() <= y < box.yMax() for box in boxes):
                continue
            for layer in layers:
                capacity = grid.getCapacity(layer, i, j)
                usage = grid.getUsage(layer, i, j)
                total = totals[layer.getName()]
                total[0] += usage
                total[1] += capacity
                total[2] += usage > capacity
    return totals


print(f"{'region':<22}{'M6 use':>10}{'M7 use':>10}{'M6 over':>9}{'M7 over':>9}")
for pipe in range(6):
    boxes = [block.findInst(f"u_tile_p{pipe}_l{lane}").getBBox() for lane in range(2)]
    totals = use_over(boxes)
    cells = [f"{100 * used / capacity:9.1f}%" if capacity else f"{'-':>10}"
             for used, capacity, _ in totals.values()]
    over = [f"{overflowed:9d}" for _, _, overflowed in totals.values()]
    print(f"{'pipe ' + str(pipe) + ' tiles':<22}{''.join(cells)}{''.join(over)}")
