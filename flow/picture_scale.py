import pya

image = pya.QImage(source).scaledToWidth(int(width), pya.Qt.SmoothTransformation)

# a palette of 256 colours keeps a small copy near 30 kB, against 115 kB in full colour
if globals().get("palette"):
    image = image.convertToFormat(pya.QImage.Format_Indexed8)
    image.setText("Software", "flow/picture_scale.py")
    image.setText("Description", f"{source} scaled to {width} px wide")
image.save(target, "PNG")
