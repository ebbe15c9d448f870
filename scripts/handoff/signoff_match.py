#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


# Passes when a sign-off run's report lists each given file with the checksum
# that the file has now, so that the run's results belong to these files.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--file", action="append", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    inputs = report.get("inputs", {})
    failures = []
    for path in args.file:
        listed = [key for key in inputs if key.split("/")[-3:] == path.split("/")[-3:]]
        if len(listed) != 1:
            failures.append("%s: %d entries in the report" % (path, len(listed)))
            continue
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        if digest != inputs[listed[0]]:
            failures.append("%s: sha256 %s, the run read %s" % (path, digest[:12], inputs[listed[0]][:12]))
    verdict = report.get("verdict")
    if verdict != "PASS":
        failures.append("the run's verdict is %s" % verdict)
    for failure in failures:
        print(failure)
    if failures:
        print("sign-off match: FAIL, %s" % args.report)
        sys.exit(1)
    print("sign-off match: %s read the same %d files and passed" % (args.report, len(args.file)))


if __name__ == "__main__":
    main()
