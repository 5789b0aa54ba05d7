import re


def listed_figure(key, path="signoff/pending"):
    """Figure (a fraction) of the project's own pending row KEY, or None when no row has that key."""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except FileNotFoundError:
        return None
    for line in lines:
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            match = re.search(r"(\d+(?:\.\d+)?)%", fields[1] if len(fields) > 1 else "")
            if match is None:
                raise SystemExit(f"FAIL  pending row {key} gives no figure")
            return float(match.group(1)) / 100
    return None


def judge_utilization(check, value, target, tolerance, message):
    """Judge the starting utilization, where a miss up to the figure of its pending row is listed, not failed."""
    met = abs(value - target) <= tolerance
    listed = listed_figure("starting-utilization")
    if listed is None:
        check(met, message)
    elif met:
        check(False, message + ", met, so its row in signoff/pending must go")
    elif round(value, 4) <= listed:
        print(f"MISS  {message}, listed in signoff/pending at {100 * listed:.2f}%")
    else:
        check(False, message + f", beyond the {100 * listed:.2f}% listed in signoff/pending")


def listed_floor(key, path="signoff/pending"):
    """Lowest figure (rows per kcycle) of the pending row KEY, or None when no row has that key."""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except FileNotFoundError:
        return None
    for line in lines:
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            match = re.search(r"(\d+) to \d+ rows per kcycle", fields[1] if len(fields) > 1 else "")
            if match is None:
                raise SystemExit(f"FAIL  pending row {key} gives no figure in rows per kcycle")
            return int(match.group(1))
    return None
