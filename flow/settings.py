"""Settings of a level, read from its Tcl file by tclsh."""

import os
import subprocess

DUMP = r"""
source [lindex $argv 0]
foreach name [lsort [info vars]] {
  if {$name in {argv argv0 argc tcl_interactive env auto_path errorCode errorInfo tcl_library tcl_patchLevel tcl_pkgPath tcl_platform tcl_version}} continue
  if {[array exists $name]} continue
  puts -nonewline "$name\x1f[set $name]\x1e"
}
"""


def split_list(text):
    """Splits a Tcl list of words and braced groups; no quoting or substitution is needed here."""
    items = []
    index = 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if index >= len(text):
                    raise ValueError("unbalanced braces in %r" % text)
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            items.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


class Settings(dict):
    def list(self, name):
        return split_list(self[name])

    def number(self, name):
        return float(self[name])


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError("settings file %s is missing" % path)
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=DUMP, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("settings %s: %s" % (path, result.stderr.strip()))
    settings = Settings()
    for record in result.stdout.split("\x1e"):
        if "\x1f" in record:
            name, value = record.split("\x1f", 1)
            settings[name] = value
    return settings
