"""Drawing shared by the layout pictures: a view of styled layers, and a PNG that notes its source."""
import struct
import zlib

import pya


def layer_view(picture, styles):
    """A view of the picture's layers, each with its (layer, fill, frame, dither pattern, line width) style."""
    view = pya.LayoutView()
    view.show_layout(picture, False)
    view.clear_layers()
    for layer, fill, frame, pattern, line_width in styles:
        properties = pya.LayerProperties()
        properties.source = "%d/0" % picture.get_info(layer).layer
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    return view


def write_png(image, path, note):
    """The image as PNG with a text chunk of the note after the header chunk."""
    data = image.to_png_data()
    text = b"Comment\0" + note.encode()
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    with open(path, "wb") as png:
        png.write(data[:33] + chunk + data[33:])
