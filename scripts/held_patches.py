# Runs the held route's own wire comparison (eco/held_route.py: raw_patches, wire_patches,
# wire_shapes) on the edited nets of a finished rmsc_metal database, so that
# its patch check can be seen to fail on a database with broken patches.
# Usage: openroad -python -exit scripts/held_patches.py DB
import ast, sys, odb
src = open("eco/held_route.py").read()
tree = ast.parse(src)
code = [n for n in tree.body if isinstance(n, ast.FunctionDef) and n.name in ("raw_patches", "wire_patches", "wire_shapes")]
exec(compile(ast.Module(body=code, type_ignores=[]), "held_route", "exec"))
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
for name in ["_000020_", "_007047_", "metal_response_request", "spare_c02_tie0_lo"]:
    print(name, len(wire_shapes(block.findNet(name).getWire())), "shapes")
