# Run under klayout -z with QT_QPA_PLATFORM=offscreen, which gives -rd maps=FILE and out=FOLDER as globals. Under
# -zz KLayout has no font database, and the first text drawn crashes it.
import json
import sys
from pathlib import Path

import pya

WIDTH = 800
MARGIN = 12
HEADER = 58
FOOTER = 44
BAR = 130

# dark blue through teal and yellow to red
RAMP = [(0.0, (48, 18, 120)), (0.25, (33, 102, 172)), (0.5, (39, 170, 140)), (0.75, (240, 200, 40)),
        (1.0, (200, 30, 30))]


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def pen(rgb, width):
    result = pya.QPen(pya.QColor(*rgb))
    result.setWidth(width)
    return result


def draw(entry, path):
    x0, y0, x1, y1 = entry["die"]
    values = entry["values"]
    rows, columns = len(values), len(values[0])
    peak = max(value for row in values for value in row if value is not None)
    map_width = WIDTH - 2 * MARGIN - BAR
    map_height = round(map_width * (y1 - y0) / (x1 - x0))
    height = HEADER + map_height + FOOTER + MARGIN

    # one pixel a bin, scaled up without smoothing
    bins = pya.QImage(columns, rows, pya.QImage.Format_RGB32)
    bins.fill(pya.QColor(235, 235, 235))
    for row in range(rows):
        for column in range(columns):
            value = values[row][column]
            if value is not None:
                bins.setPixelColor(column, rows - 1 - row, pya.QColor(*colour(value / peak)))

    image = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
    image.fill(pya.QColor(255, 255, 255))
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    scale = map_width / (x1 - x0)
    painter.drawImage(pya.QRectF(MARGIN, HEADER + map_height - rows * entry["step"] * scale, map_width,
                                 rows * entry["step"] * scale), bins)
    to_pixel = lambda x, y: pya.QPointF(MARGIN + (x - x0) * scale, HEADER + map_height - (y - y0) * scale)

    painter.setBrush(pya.QBrush())
    painter.setPen(pen((40, 40, 40), 1))
    painter.drawRect(pya.QRectF(to_pixel(x0, y1), to_pixel(x1, y0)))
    for bx0, by0, bx1, by1 in entry["outlines"]:
        painter.drawRect(pya.QRectF(to_pixel(bx0, by1), to_pixel(bx1, by0)))

    # worst node
    worst = entry["worst"]
    point = to_pixel(worst["x"], worst["y"])
    painter.setPen(pen((0, 0, 0), 2))
    painter.drawEllipse(point, 7, 7)
    painter.drawLine(pya.QPointF(point.x - 11, point.y), pya.QPointF(point.x + 11, point.y))
    painter.drawLine(pya.QPointF(point.x, point.y - 11), pya.QPointF(point.x, point.y + 11))

    # colour bar in mV and percent of the supply
    bar_left = WIDTH - BAR + 8
    bar_top, bar_height = HEADER, max(map_height, 160)
    for step in range(bar_height):
        painter.setPen(pen(colour(1.0 - step / (bar_height - 1)), 1))
        painter.drawLine(pya.QPointF(bar_left, bar_top + step), pya.QPointF(bar_left + 18, bar_top + step))
    painter.setPen(pen((0, 0, 0), 1))
    font = painter.font
    font.setPixelSize(11)
    painter.setFont(font)
    for tick in range(5):
        value = peak * tick / 4
        y = bar_top + bar_height - 1 - (bar_height - 1) * tick / 4
        painter.drawLine(pya.QPointF(bar_left + 18, y), pya.QPointF(bar_left + 22, y))
        percent = 100.0 * value / 1e3 / entry["volts"]
        painter.drawText(pya.QPointF(bar_left + 26, y + 4), f"{value:.2f} mV {percent:.2f}%")

    font.setPixelSize(15)
    font.setBold(True)
    painter.setFont(font)
    painter.drawText(pya.QPointF(MARGIN, 22), entry["title"])
    font.setPixelSize(12)
    font.setBold(False)
    painter.setFont(font)
    painter.drawText(pya.QPointF(MARGIN, 42),
                     f"{entry['load']}; worst {worst['drop_mv']:.2f} mV ({worst['percent']:.3f}%) at "
                     f"{worst['instance']}, circled")
    font.setPixelSize(11)
    painter.setFont(font)
    painter.setPen(pen((90, 90, 90), 1))
    painter.drawText(pya.QPointF(MARGIN, HEADER + map_height + 20),
                     f"{x1 - x0:.1f} x {y1 - y0:.1f} um, each square of {entry['step']:.2f} um shows its worst "
                     "node, and an empty one the worst of its neighbours")
    painter.drawText(pya.QPointF(MARGIN, HEADER + map_height + 36), entry["run"])
    painter.end()
    if not image.save(str(path), "PNG"):
        raise RuntimeError(f"cannot write {path}")


try:
    out = Path(out)
    for entry in json.loads(Path(maps).read_text()):
        draw(entry, out / entry["file"])
        print(f"map {out / entry['file']}")
except Exception as error:
    print(f"ir-results: FAIL, no drop map ({error})")
    sys.exit(1)
