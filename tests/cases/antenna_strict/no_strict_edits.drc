# A deck in which none of the stricter edits can apply
script_dir = File.expand_path(File.dirname(__FILE__))
logger.info('nothing to check')
