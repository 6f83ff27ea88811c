# Finishes the streamed layout for the decks and the top: pin shapes of the
# top cell are copied from datatype 16 to the drawing datatype 20, so that
# wires of the level above meet metal at each pin, and the fill cell that the
# DEF reader makes is flattened into the top cell, where extra shapes belong.
# Run as: klayout -zz -rd gds_file=FILE -r scripts/gds_finish.py
import pya

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    target = layout.layer(info.layer, 20)
    for shape in top.shapes(index).each():
        top.shapes(target).insert(shape)
        copied += 1

flattened = []
for instance in list(top.each_inst()):
    if instance.cell.name.endswith("_DEF_FILL"):
        flattened.append(instance.cell.cell_index())
        instance.flatten()
for index in flattened:
    layout.delete_cell(index)

layout.write(gds_file)
print(f"pin shapes copied to datatype 20: {copied}, fill cells flattened: {len(flattened)}")
