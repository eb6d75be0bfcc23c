import pya

image = pya.QImage(source)
image.scaledToWidth(int(width), pya.Qt.SmoothTransformation).save(target, "PNG")
