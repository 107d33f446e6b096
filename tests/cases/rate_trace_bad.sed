0,/extra beats paid$/s/, [0-9]* extra beats paid$/, 999 extra beats paid/
