# ============================================================================
# pictures.py  Reduced copies of the flow's layout pictures for runs/
# ============================================================================
"""Copies each PNG given on the command line into runs/images, at most 900 pixels wide.

Usage: python3 flow/pictures.py NAME=SOURCE.png [NAME=SOURCE.png ...]
"""
import sys
from pathlib import Path

from PIL import Image

WIDTH = 900


def main(arguments):
    if not arguments:
        sys.exit(__doc__)
    folder = Path("runs/images")
    folder.mkdir(parents=True, exist_ok=True)
    for argument in arguments:
        name, source = argument.split("=", 1)
        image = Image.open(source)
        if image.width > WIDTH:
            image = image.resize((WIDTH, round(image.height * WIDTH / image.width)), Image.LANCZOS)
        image.convert("RGB").quantize(64).save(folder / f"{name}.png", optimize=True)
        print(f"{folder / name}.png from {source}")


if __name__ == "__main__":
    main(sys.argv[1:])
