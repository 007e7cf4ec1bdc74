import pathlib
import re


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise FileNotFoundError(f"missing input: {path}")
    return path.read_text()


def read_def(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    placements = {}
    for match in re.finditer(r"^\s*- (\S+) acl_bank\s.*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        name, x, y, orientation = match.groups()
        placements[name.replace("\\", "")] = (int(x) / scale, int(y) / scale, orientation)
    regions = []
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", section.group(1)):
            numbers = [int(value) / scale for value in re.findall(r"-?\d+", match.group(2))]
            for index in range(0, len(numbers), 4):
                regions.append((match.group(1), numbers[index:index + 4]))
    return die, placements, regions


def bank_size(lef):
    match = re.search(r"^MACRO acl_bank\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read(lef), re.M | re.S)
    if not match:
        raise ValueError(f"{lef}: no SIZE for acl_bank")
    return float(match.group(1)), float(match.group(2))


def outlines(placements, size):
    boxes = {}
    for name, (x, y, orientation) in placements.items():
        width, height = size
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


