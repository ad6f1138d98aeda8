"""Counts the markers of KLayout report databases and fails on any."""

import collections
import pathlib
import sys
import xml.etree.ElementTree as ElementTree


def main():
    folder = pathlib.Path(sys.argv[1])
    reports = sorted(folder.rglob("*.lyrdb"))
    if not reports:
        print(f"no report database under {folder}: the check did not run")
        return 1
    markers = collections.Counter()
    for report in reports:
        for item in ElementTree.parse(report).getroot().iter("item"):
            category = item.findtext("category", default="?").strip("'")
            markers[category] += 1
    for category, count in sorted(markers.items()):
        print(f"{category:<40} {count}")
    print(f"{sum(markers.values())} markers in {len(reports)} report(s)")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
