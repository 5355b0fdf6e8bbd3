# the last row loses its power columns, as a table cut short while written
$ s/\t[^\t]*\t[^\t]*$//
