import hashlib
import os
import subprocess
import sys

# A build folder outlives the checkout that filled it, while make compares
# dates. Every tracked file whose content matches the record of the last make
# in this folder gets that run's date back, so that a stage runs again only
# when the content of its inputs changed.
build = sys.argv[1]
record = os.path.join(build, "source_dates.tsv")

# LAST RECORD
known = {}
if os.path.exists(record):
    with open(record) as lines:
        for line in lines:
            digest, stamp, path = line.rstrip("\n").split("\t", 2)
            known[path] = (digest, int(stamp))

# TRACKED FILES
listing = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
paths = [path for path in listing.decode().split("\0") if path and os.path.isfile(path)]

# DATES
restored = 0
rows = []
for path in sorted(paths):
    with open(path, "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()
    stamp = os.stat(path).st_mtime_ns
    if path in known and known[path][0] == digest and known[path][1] != stamp:
        stamp = known[path][1]
        os.utime(path, ns=(stamp, stamp))
        restored += 1
    rows.append(f"{digest}\t{stamp}\t{path}\n")

os.makedirs(build, exist_ok=True)
with open(record + ".new", "w") as out:
    out.writelines(rows)
os.replace(record + ".new", record)
print(f"source dates: {restored} of {len(rows)} files given the date of their recorded content")
