# metal revision 1 of the speed grade against its spare base
[frozen]
start = "build/fast_spare/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal revision keeps every cell of the base in its place, fill included, and the layers that release 1.3's revision keeps"
