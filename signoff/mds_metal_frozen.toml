# metal revision 1 against the spare base
[frozen]
start = "build/spare/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal revision keeps every cell of the base in its place, fill included, and the layers that the metal-ECO document holds"
