#!/usr/bin/env python3
"""Layout viewer PPM to a PNG of at most 256 colours, for the README pictures."""
import argparse
import re
import struct
import sys
import zlib

import numpy as np


def read_ppm(path):
    with open(path, "rb") as file:
        data = file.read()
    header = re.match(rb"P6\s+(\d+)\s+(\d+)\s+(\d+)\s", data)
    if not header or int(header.group(3)) != 255:
        sys.exit(f"picture_png: {path} is not an 8-bit binary PPM")
    width, height = int(header.group(1)), int(header.group(2))
    pixels = np.frombuffer(data, np.uint8, width * height * 3, header.end())
    return pixels.reshape(height, width, 3)


# The viewer antialiases cell outlines and text into tens of thousands of colours, which makes
# its own PNGs several megabytes. The palette takes colours by frequency but skips any within a
# short distance of one already taken, so that the few pixels of a bright outline or label keep
# their colour instead of being swallowed by shades of the fills. Every other colour takes its
# nearest palette entry.
def quantize(pixels, spacing=20):
    packed = (pixels[..., 0].astype(np.uint32) << 16) | (pixels[..., 1].astype(np.uint32) << 8) | pixels[..., 2]
    colours, inverse, counts = np.unique(packed.ravel(), return_inverse=True, return_counts=True)
    every = np.stack([(colours >> 16) & 255, (colours >> 8) & 255, colours & 255], axis=1).astype(np.int32)
    palette = np.zeros((256, 3), np.int32)
    taken = 0
    for candidate in np.argsort(-counts, kind="stable"):
        if taken and (((palette[:taken] - every[candidate]) ** 2).sum(axis=1) < spacing ** 2).any():
            continue
        palette[taken] = every[candidate]
        taken += 1
        if taken == 256:
            break
    palette = palette[:taken]
    nearest = np.empty(len(colours), np.uint8)
    for start in range(0, len(colours), 4096):
        distance = ((every[start:start + 4096, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        nearest[start:start + 4096] = distance.argmin(axis=1)
    return palette.astype(np.uint8), nearest[inverse].reshape(pixels.shape[:2])


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_png(path, palette, index, text):
    height, width = index.shape
    rows = np.hstack([np.zeros((height, 1), np.uint8), index]).tobytes()
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", palette.tobytes()))
        for keyword, value in text.items():
            file.write(chunk(b"tEXt", keyword.encode("latin-1") + b"\0" + value.encode("latin-1", "replace")))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ppm")
    parser.add_argument("png")
    parser.add_argument("--comment", default="")
    arguments = parser.parse_args()

    pixels = read_ppm(arguments.ppm)
    palette, index = quantize(pixels)
    text = {"Software": "scripts/layout_picture.tcl"}
    if arguments.comment:
        text["Comment"] = arguments.comment
    write_png(arguments.png, palette, index, text)
    print(f"picture_png: {arguments.png} {index.shape[1]} x {index.shape[0]}, {len(palette)} colours")


if __name__ == "__main__":
    main()
