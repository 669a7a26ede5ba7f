"""Reading of the top's routed DEF in the tile-edge check (flow/cluster/tile_edges.py).

The writer joins a wire and its vias into one path ("ROUTED M1 ( x y ) VIA12 ( x2 * ) VIA23 ..."), each
via taking the path on to its other layer. A reader that kept the first layer for the whole path put
long M6 and M7 wires on M1 inside the tiles and listed 11,639 false contacts on the top's repaired
database of release4.
"""
import importlib.util
import pathlib

import pytest

SOURCE = pathlib.Path(__file__).resolve().parents[2] / "flow" / "cluster" / "tile_edges.py"
spec = importlib.util.spec_from_file_location("tile_edges", SOURCE)
tile_edges = importlib.util.module_from_spec(spec)
spec.loader.exec_module(tile_edges)

VIAS = {
    "VIA12": {"M1": (-9, -11, 9, 11), "M2": (-14, -9, 14, 9)},
    "VIA23": {"M2": (-14, -9, 14, 9), "M3": (-9, -14, 9, 14)},
    "VIA67": {},
}


def wires(rects):
    """The wires of a net's shapes: rectangles longer than a via."""
    return [(layer, rect) for layer, rect in rects if max(rect[2] - rect[0], rect[3] - rect[1]) > 40]


def test_joined_path_changes_layer_at_each_via():
    statement = "- n1 ( u1 A ) ( u2 Y ) + ROUTED M1 ( 1000 1000 ) VIA12 ( 2000 * ) VIA23 ( * 3000 ) ;"
    net, connections, rects = tile_edges.net_shapes(statement, VIAS)
    assert net == "n1"
    assert connections == [("u1", "A"), ("u2", "Y")]
    assert wires(rects) == [("M2", (991, 991, 2009, 1009)), ("M3", (1991, 991, 2009, 3009))]


def test_path_above_m5_leaves_no_shape_below():
    statement = "- n2 ( u1 A ) + ROUTED M1 ( 1000 1000 ) VIA12 ( 2000 * ) VIA23 ( * 3000 ) VIA34 ( 2500 * ) VIA45 ( * 1000 ) VIA56 ( 3000 * ) VIA67 ( * 9000 ) VIA67 ( 4000 * ) ;"
    vias = dict(VIAS, VIA34={}, VIA45={}, VIA56={})
    net, connections, rects = tile_edges.net_shapes(statement, vias)
    layers = [layer for layer, rect in wires(rects)]
    assert layers == ["M2", "M3", "M4", "M5"]


def test_separate_statements_as_before():
    statement = "- n3 ( u1 A ) + ROUTED M2 ( 1000 1000 ) ( 2000 * ) VIA23 NEW M3 ( 2000 1000 ) ( * 3000 ) ;"
    net, connections, rects = tile_edges.net_shapes(statement, VIAS)
    assert wires(rects) == [("M2", (991, 991, 2009, 1009)), ("M3", (1991, 991, 2009, 3009))]


def test_via_off_the_path_layer_stops_the_check():
    statement = "- n4 ( u1 A ) + ROUTED M1 ( 1000 1000 ) VIA23 ( 2000 * ) ;"
    with pytest.raises(SystemExit) as stop:
        tile_edges.net_shapes(statement, VIAS)
    assert stop.value.code == 2


def test_unknown_via_stops_the_check():
    statement = "- n5 ( u1 A ) + ROUTED M1 ( 1000 1000 ) VIA99X ( 2000 * ) ;"
    with pytest.raises(SystemExit) as stop:
        tile_edges.net_shapes(statement, VIAS)
    assert stop.value.code == 2
