#!/usr/bin/env python3
"""Picture shrink"""

import argparse
import struct

import klayout.lay as lay
import numpy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="PNG drawn at a whole multiple of the wanted width")
    parser.add_argument("target", help="PNG to write")
    parser.add_argument("--factor", type=int, default=3, help="pixels of the source along each side of a target pixel")
    args = parser.parse_args()

    # Average each square of source pixels into one
    source = lay.PixelBuffer.read_png(args.source)
    width = source.width() // args.factor
    height = source.height() // args.factor
    # The raw buffer starts with its width and height as two 32-bit words
    raw = source.to_bytes()[8:]
    pixels = numpy.frombuffer(raw, dtype=numpy.uint8).reshape(source.height(), source.width(), 4)
    pixels = pixels[: height * args.factor, : width * args.factor].astype(numpy.float32)
    pixels = pixels.reshape(height, args.factor, width, args.factor, 4).mean(axis=(1, 3))

    header = struct.pack("<II", width, height)
    target = lay.PixelBuffer.from_bytes(header + numpy.rint(pixels).astype(numpy.uint8).tobytes())
    target.write_png(args.target)
    print(f"shrink-picture: {args.source} ({source.width()} px) to {args.target} ({width} x {height} px)")


if __name__ == "__main__":
    main()
