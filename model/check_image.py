import argparse
import sys

import decode
import hexfile
from frame import run_frame


def read_image(path):
    """Writes of one frame, one 'byte-address data' pair of hex numbers a line."""
    memory = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        address, data = (int(word, 16) for word in line.split())
        if address & 7:
            raise ValueError(f"{path}:{number}: address {address:08x} is not 8-byte aligned")
        if address >> 3 in memory:
            raise ValueError(f"{path}:{number}: address {address:08x} written twice")
        memory[address >> 3] = data
    return memory


def main():
    parser = argparse.ArgumentParser(description="Decode a frame's written memory and compare it with a patch list.")
    parser.add_argument("case", help="patch list, tests/cases format")
    parser.add_argument("image", help="the frame's writes, 'address data' in hex per line")
    parser.add_argument("--buffer-base", type=lambda text: int(text, 0), required=True, help="BUFFER_BASE in bytes")
    parser.add_argument("--dir-base", type=lambda text: int(text, 0), required=True, help="DIR_BASE in bytes")
    arguments = parser.parse_args()

    header, patches = hexfile.read_patch_file(arguments.case)
    model = run_frame(header.tiles_x, header.tiles_y, patches)
    try:
        results = decode.decode_image(read_image(arguments.image), header.tiles_x, header.tiles_y,
                                      arguments.buffer_base, arguments.dir_base)
    except (decode.StreamError, ValueError) as error:
        print(f"check_image: {error}")
        return 1

    problems = decode.compare(model, results)
    for problem in problems[:20]:
        print(f"check_image: {problem}")
    entries = sum(len(result.entries) for result in results.values())
    verdict = f"{len(problems)} tiles differ" if problems else "all match"
    print(f"check_image: {len(results)} tiles, {entries} entries decoded, {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
