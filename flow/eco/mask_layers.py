# layers of two streams of one design that differ, by an exclusive or of each layer in deep mode
# klayout -b -r flow/eco/mask_layers.py -rd start=GDS -rd changed=GDS -rd layer_map=MAP -rd output=REPORT
import pya

names = {}
for line in open(layer_map):
    fields = line.split()
    if len(fields) == 4 and not line.startswith('#') and fields[0] != 'NAME':
        key = (int(fields[2]), int(fields[3]))
        names.setdefault(key, fields[0] if key[1] == 0 else fields[0] + '/' + fields[1].split(',')[0].lower())


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


start_layout = pya.Layout()
start_layout.read(start)
changed_layout = pya.Layout()
changed_layout.read(changed)
start_top = start_layout.top_cell()
changed_top = changed_layout.top_cell()
start_layers = layers(start_layout)
changed_layers = layers(changed_layout)
start_shapes = pya.DeepShapeStore()
changed_shapes = pya.DeepShapeStore()

rows = []
for key in sorted(set(start_layers) | set(changed_layers)):
    before = pya.Region(start_top.begin_shapes_rec(start_layers[key]), start_shapes) if key in start_layers else pya.Region()
    after = pya.Region(changed_top.begin_shapes_rec(changed_layers[key]), changed_shapes) if key in changed_layers else pya.Region()
    difference = before ^ after
    area = difference.area() * start_layout.dbu * start_layout.dbu
    rows.append((key, names.get(key, 'unnamed'), difference.count(), area))

with open(output, 'w') as report:
    report.write('layer,name,differing_polygons,differing_area_um2\n')
    for (layer, datatype), name, count, area in rows:
        report.write(f'{layer}/{datatype},{name},{count},{area:.3f}\n')
changed_names = [name for _, name, count, _ in rows if count]
print(f"mask_layers: {len(rows)} layers compared, {len(changed_names)} differ: {' '.join(changed_names) or 'none'}")
