# the ECO revision's row_end pop enters the marker state as in the base revision, so every marker costs a merge cycle again
s/if entry\.end and self\.revision == "eco":/if entry.end and self.revision == "no such revision":/
