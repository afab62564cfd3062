# Small copy of the layout picture for the documents: the mean of each
# square of FACTOR x FACTOR pixels, since at a coarser resolution the picture
# leaves out the standard cells.
import os
import pya

factor = int(os.environ.get("FACTOR", "3"))
large = pya.PixelBuffer.read_png(os.environ["IMAGE_FILE"])
width = large.width() // factor
height = large.height() // factor
small = pya.PixelBuffer(width, height)
for y in range(height):
    for x in range(width):
        sums = [0, 0, 0]
        for dy in range(factor):
            for dx in range(factor):
                pixel = large.pixel(x * factor + dx, y * factor + dy)
                sums[0] += (pixel >> 16) & 0xff
                sums[1] += (pixel >> 8) & 0xff
                sums[2] += pixel & 0xff
        count = factor * factor
        small.set_pixel(x, y, 0xff000000 | (sums[0] // count) << 16 | (sums[1] // count) << 8 | (sums[2] // count))
small.write_png(os.environ["SMALL_IMAGE_FILE"])
