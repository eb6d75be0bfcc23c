# the speed grade's spare base against release 1.2's routed layout
[frozen]
start = "build/fast/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells and their groups' tie cells are added in free sites with inputs tied and outputs open; they drive nothing and no cell of release 1.2 moves"
