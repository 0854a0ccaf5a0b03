"""Writes the two changed copies of the reference model that tests/bench/flat_search.sv compares with it.

gjk_flat_never_pkg: the flat test of the tetrahedron step never fires.
gjk_flat_low_pkg:   the flat test reads only the low 21 bits of DOT(n1, ad), sign-extended.

Usage: flat_copies.py MODEL OUTPUT_DIR. Stops when the model's flat test or package line is not found exactly once.
"""
import pathlib
import sys

FLAT_TEST = "if (magnitude(orientation) <= magnitude(ap[2].x) + magnitude(ap[2].y) + magnitude(ap[2].z)) begin"
REACH = "(magnitude(ap[2].x) + magnitude(ap[2].y) + magnitude(ap[2].z))"
LOW = "longint'($signed(21'(orientation)))"
PACKAGE = "package gjk_model_pkg;"

COPIES = {
    "gjk_flat_never_pkg": "if (1'b0) begin",
    "gjk_flat_low_pkg": f"if ({LOW} <= {REACH} && {LOW} >= -{REACH}) begin",
}


def main():
    model = pathlib.Path(sys.argv[1]).read_text()
    out = pathlib.Path(sys.argv[2])
    for text in (FLAT_TEST, PACKAGE):
        if model.count(text) != 1:
            sys.exit(f"flat_copies: '{text}' is in the model {model.count(text)} times, not once")
    for name, test in COPIES.items():
        copy = model.replace(PACKAGE, f"package {name};").replace(FLAT_TEST, test)
        (out / f"{name}.sv").write_text(copy)
        print(f"flat_copies: {out / name}.sv")


main()
