# Generator of bad_markers.lyrdb, the bad input of make drc-markers-fault
import klayout.db as db
import klayout.rdb as rdb

report = rdb.ReportDatabase("bad markers")
report.top_cell_name = "pipit_chip"
cell = report.create_cell("pipit_chip")

# Place a Metal2 marker in the empty scribe corner, on no shape
empty = report.create_category("M2.b")
item = report.create_item(cell.rdb_id(), empty.rdb_id())
item.add_value(db.DPolygon(db.DBox(1.0, 1.0, 2.0, 2.0)))

# Name a rule whose layers the script does not know
unknown = report.create_category("XYZ.a")
item = report.create_item(cell.rdb_id(), unknown.rdb_id())
item.add_value(db.DPolygon(db.DBox(1330.0, 1330.0, 1331.0, 1331.0)))
report.save("tests/cases/drc/bad_markers.lyrdb")
print("wrote tests/cases/drc/bad_markers.lyrdb")
