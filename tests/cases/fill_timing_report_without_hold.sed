# Drop the worst hold slack from a fill timing report
/^hold /d
