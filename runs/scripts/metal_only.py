# Keeps the top cell's own shapes and vias of a GDS on M1 to M9 and V1 to V9 (the placed cells are
# dropped) inside BOX, for a DRC run on the grid alone: IN=a.gds OUT=b.gds BOX="x0 y0 x1 y1"
import klayout.db as db, os
ly=db.Layout(); ly.read(os.environ['IN'])
top=ly.top_cell()
# keep only the top's own shapes and its vias: drop every placed cell
for inst in list(top.each_inst()):
    if not inst.cell.name.startswith('VIA'):
        inst.delete()
keep={19,20,21,25,30,35,40,45,50,55,60,65,70,75,80,85,90,95}
for li in list(ly.layer_indexes()):
    if ly.get_info(li).layer not in keep: ly.delete_layer(li)
x0,y0,x1,y1=[float(v) for v in os.environ['BOX'].split()]
ci=ly.clip(top.cell_index(), db.DBox(x0,y0,x1,y1))
out=db.Layout(); out.dbu=ly.dbu
out.create_cell('clip').copy_tree(ly.cell(ci))
out.write(os.environ['OUT'])
