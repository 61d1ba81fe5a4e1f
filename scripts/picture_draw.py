# Drawing routines of the klayout hand-off pictures
import pya


class Picture:
    """A plain drawing, one layer for each style, later layers painted over earlier ones."""

    def __init__(self, units):
        self.layout = pya.Layout()
        self.layout.dbu = 1.0 / units
        self.units = units
        self.cell = self.layout.create_cell("rfi_top")
        self.styles = []

    def style(self, colour, filled=True, width=1):
        index = len(self.styles)
        self.styles.append((colour, filled, width))
        return self.layout.layer(index, 0)

    def box(self, layer, x0, y0, x1, y1, grow=0):
        self.cell.shapes(layer).insert(pya.Box(min(x0, x1) - grow, min(y0, y1) - grow,
                                               max(x0, x1) + grow, max(y0, y1) + grow))

    def frame(self, layer, box, width):
        x0, y0, x1, y1 = box
        for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
            self.box(layer, *edge, grow=width // 2)

    def text(self, layer, x, y, words):
        # Drawn in the viewer's own font, a fixed size in pixels whatever the scale
        label = pya.Text(words, pya.Trans(pya.Point(x, y)))
        label.valign = pya.Text.VAlignCenter
        self.cell.shapes(layer).insert(label)

    def legend(self, entries, left, top, text_layer, size_um=24.0):
        """Rows of a swatch and its words, downwards from (left, top)."""
        size = round(size_um * self.units)
        for row, (layer, words) in enumerate(entries):
            y = top - row * round(1.7 * size)
            self.box(layer, left, y - size, left + size, y)
            self.text(text_layer, left + round(1.6 * size), y - size // 2, words)

    def save(self, path, width_px):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")
        view.show_layout(self.layout, True)
        view.max_hier()
        layers = view.begin_layers()
        while not layers.at_end():
            node = layers.current().dup()
            colour, filled, width = self.styles[node.source_layer]
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0 if filled else 1
            node.width = width
            view.set_layer_properties(layers, node)
            layers.next()
        view.zoom_fit()
        bbox = self.cell.bbox()
        height_px = round(width_px * bbox.height() / bbox.width())
        view.save_image(path, width_px, height_px)
