# opens the router's incremental session ahead of the edits
follow_edits
