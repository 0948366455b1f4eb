# Flat drawings rendered to PNG through KLayout
import klayout.db as db
import klayout.lay as lay

DBU = 0.001


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("DRAWING")
        self.styles = []
        self.text_generator = db.TextGenerator.default_generator()

    def layer(self, color, fill=True, frame=None, width=1, dither=0, transparent=False):
        """A new layer drawn above the ones made before it."""
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, color, fill, color if frame is None else frame, width, dither, transparent))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(db.DBox(*box))

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def text(self, layer, x, y, text, height, centred=False):
        region = self.text_generator.text(text, DBU, height)
        if centred:
            bounds = region.bbox()
            x -= bounds.width() * DBU / 2
            y -= bounds.height() * DBU / 2
        self.top.shapes(layer).insert(region.moved(round(x / DBU), round(y / DBU)))

    def save(self, path, window, width, height):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, color, fill, frame, line, dither, transparent in self.styles:
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/0@1"
            props.fill_color = color
            props.frame_color = frame
            props.width = line
            props.dither_pattern = dither if fill else 1
            props.transparent = transparent
            view.insert_layer(view.end_layers(), props)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "false")
        view.zoom_box(db.DBox(*window))
        view.save_image(path, width, height)
